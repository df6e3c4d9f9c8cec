diff --git a/design.json b/design.json
index e63711a..6912ff9 100644
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/rrt_task_in.v",
     "rtl/rrt_obs_in.v",
     "rtl/rrt_path_out.v",
+    "rtl/rrt_irq_enable.v",
     "rtl/rrt_regs.v",
     "rtl/rrt_regport.v",
     "rtl/cardinal_rrt.v"
diff --git a/rtl/rrt_irq_enable.v b/rtl/rrt_irq_enable.v
new file mode 100644
index 0000000..40e836f
--- /dev/null
+++ b/rtl/rrt_irq_enable.v
@@ -0,0 +1,36 @@
+// Interrupt enables of CONTROL and the interrupt output that they select.
+module rrt_irq_enable (
+    input  wire       clk,
+    input  wire       rst,
+    input  wire       control_write,
+    input  wire       control_read,
+    input  wire [1:0] wdata,
+    input  wire       done_next,     // DONE as it will be after this edge
+    input  wire       rejected_next, // REJECTED as it will be after this edge
+    output reg        done_irq,
+    output wire [1:0] read_bits
+);
+
+    reg done_mask;
+    reg rejected_enable;
+
+    wire done_mask_next = control_write ? wdata[0] : done_mask;
+    wire rejected_enable_next = control_write ? wdata[1] : rejected_enable;
+
+    // The output is registered from the next values, so that it changes in
+    // the same cycle as the flags and bits and never glitches.
+    always @(posedge clk) begin
+        if (rst) begin
+            done_mask <= 1'b0;
+            rejected_enable <= 1'b0;
+            done_irq <= 1'b0;
+        end else begin
+            done_mask <= done_mask_next;
+            rejected_enable <= rejected_enable_next;
+            done_irq <= (done_next & ~done_mask_next) | (rejected_next & rejected_enable_next);
+        end
+    end
+
+    assign read_bits = {rejected_enable, done_mask} & {2{control_read}};
+
+endmodule
diff --git a/rtl/rrt_regs.v b/rtl/rrt_regs.v
index 1f70583..2126c35 100644
--- a/rtl/rrt_regs.v
+++ b/rtl/rrt_regs.v
@@ -21,7 +21,7 @@ module rrt_regs #(
     input  wire         dropped,
     input  wire [7:0]   obs_count,
     output reg          run_enable,
-    output reg          done_irq,
+    output wire         done_irq,
     output wire         done,
     output reg          obs_clear,
     output wire [15:0]  step_size,
@@ -76,16 +76,41 @@ module rrt_regs #(
     wire accept = write & ~guard;
 
     // CONTROL AND STATUS
+    reg        done_flag;
     reg        rejected;
     reg [15:0] dropped_beats;
+    wire [1:0] control_read_bits;
 
-    assign done = done_irq;
+    // A query's end wins over a clear in the same cycle, and so does a
+    // rejected write. The next values also feed the registered interrupt.
+    wire       done_next = ~rst & (query_end | (done_flag & ~(irq_write & acc_wdata[0])));
+    wire       rejected_next = ~rst & ((guarded_hit & guard) | (rejected & ~(irq_write & acc_wdata[1])));
+
+    always @(posedge clk) begin
+        done_flag <= done_next;
+        rejected <= rejected_next;
+    end
+
+    assign done = done_flag;
+
+    // The interrupt enables sit in a module of their own, and their read
+    // bits join the read data after the page-0 table, so that the change
+    // could be made on metal alone, on spare cells.
+    rrt_irq_enable u_irq_enable (
+        .clk           (clk),
+        .rst           (rst),
+        .control_write (control_write),
+        .control_read  (acc_valid & ~acc_write & in_page0 & (page0_index == 4'd1)),
+        .wdata         (acc_wdata[2:1]),
+        .done_next     (done_next),
+        .rejected_next (rejected_next),
+        .done_irq      (done_irq),
+        .read_bits     (control_read_bits)
+    );
 
     always @(posedge clk) begin
         if (rst) begin
             run_enable <= 1'b0;
-            done_irq <= 1'b0;
-            rejected <= 1'b0;
             obs_clear <= 1'b0;
             query_starting <= 1'b0;
             dropped_beats <= 16'd0;
@@ -95,16 +120,6 @@ module rrt_regs #(
             if (control_write) begin
                 run_enable <= acc_wdata[0];
             end
-            if (query_end) begin
-                done_irq <= 1'b1;
-            end else if (irq_write & acc_wdata[0]) begin
-                done_irq <= 1'b0;
-            end
-            if (guarded_hit & guard) begin
-                rejected <= 1'b1;
-            end else if (irq_write & acc_wdata[1]) begin
-                rejected <= 1'b0;
-            end
             if (dropped & ~&dropped_beats) begin
                 dropped_beats <= dropped_beats + 16'd1;
             end
@@ -315,7 +330,7 @@ module rrt_regs #(
         case (page0_index)
             4'd0: page0_value = BLOCK_ID;
             4'd1: page0_value = {31'd0, run_enable};
-            4'd2: page0_value = {5'd0, path_length, 9'd0, rejected, done_irq, status_busy, 1'b0, outcome};
+            4'd2: page0_value = {5'd0, path_length, 9'd0, rejected, done_flag, status_busy, 1'b0, outcome};
             4'd5: page0_value = {24'd0, obs_count};
             4'd6: page0_value = {16'd0, step_size_q};
             4'd7: page0_value = {24'd0, goal_bias_q};
@@ -341,7 +356,8 @@ module rrt_regs #(
     wire [31:0] read_value = ({32{in_page0}} & page0_value)
                            | ({32{in_limit}} & limit_value)
                            | ({32{in_joint}} & joint_value)
-                           | ({32{in_sphere}} & sphere_value);
+                           | ({32{in_sphere}} & sphere_value)
+                           | {29'd0, control_read_bits, 1'b0};
 
     always @(posedge clk) begin
         if (acc_valid) begin
diff --git a/tests/units/run.sh b/tests/units/run.sh
index ff8d669..60024e9 100755
--- a/tests/units/run.sh
+++ b/tests/units/run.sh
@@ -11,7 +11,7 @@ cells=$flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 seq_lib=$flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
 
 rtl="$root/rtl/rrt_task_in.v $root/rtl/rrt_obs_in.v $root/rtl/rrt_path_out.v
-     $root/rtl/rrt_regs.v $root/rtl/rrt_regport.v $root/rtl/rrt_sync.v
+     $root/rtl/rrt_irq_enable.v $root/rtl/rrt_regs.v $root/rtl/rrt_regport.v $root/rtl/rrt_sync.v
      $root/rtl/rrt_reset_sync.v $root/rtl/rrt_clock_gate.v
      $root/rtl/rrt_sram_256x128.v $root/rtl/rrt_sram_256x64.v $root/rtl/rrt_sram_128x64.v"
 models="$root/models/fakeram_256x128.v $root/models/fakeram_256x64.v $root/models/fakeram7_128x64.v"
@@ -96,7 +96,7 @@ for seed in 67 68; do
 done
 
 # LINT
-for top in rrt_task_in rrt_obs_in rrt_path_out rrt_regs rrt_regport rrt_sram_256x128 rrt_sram_256x64 rrt_sram_128x64; do
+for top in rrt_task_in rrt_obs_in rrt_path_out rrt_irq_enable rrt_regs rrt_regport rrt_sram_256x128 rrt_sram_256x64 rrt_sram_128x64; do
     wanted "lint_$top" || continue
     log=$build/lint_$top.log
     if verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "$tests/lint.vlt" $rtl $models -v "$cells" --top-module $top >"$log" 2>&1; then
diff --git a/doc/interface.rst b/doc/interface.rst
index 0c57f43..fc8b20e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -113,7 +113,8 @@ Ports
      - 1
      - core
      - south
-     - query finished, held until cleared
+     - query finished or write rejected, as CONTROL enables; held until
+       cleared
    * - ``scan_enable``, ``scan_mode``
      - in
      - 1
@@ -172,9 +173,48 @@ and keeps the engine.
 Interrupt
 ---------
 
-``done_irq`` rises when a query ends: after its last path beat is taken, or at
-once for an outcome with no path. It stays high until software writes 1 to
-IRQ.DONE or the core is reset.
+``done_irq`` is high while a flag that CONTROL lets through is set:
+
+* STATUS.DONE, unless CONTROL.DONE_MASK is 1. DONE is set when a query ends
+  (after its last path beat is taken, or at once for an outcome with no
+  path) and stays set until software writes 1 to IRQ.DONE or the core is
+  reset.
+* STATUS.REJECTED, if CONTROL.REJECTED_EN is 1. REJECTED is set by a guarded
+  write that is ignored during a query and stays set until software writes
+  1 to IRQ.REJECTED or the core is reset.
+
+Both CONTROL bits are 0 at reset and after a write of RUN alone, and
+``done_irq`` then behaves exactly as it did before the bits existed: it
+follows DONE only. Software must write 0 to the reserved bits of CONTROL, as
+to every register; software that wrote 1 to bits 2:1 before the bits existed
+now masks DONE or enables REJECTED. ``done_irq`` is registered from the next
+values of the two flags and the two bits, so it changes in the same cycle as
+they do: a flag in the cycle after its event, a bit in the cycle after the
+CONTROL write is performed. Writing a bit never changes a flag:
+
+.. list-table::
+   :header-rows: 1
+
+   * - write
+     - flag clear
+     - flag set
+   * - DONE_MASK 0 to 1
+     - ``done_irq`` stays as REJECTED and REJECTED_EN give it
+     - ``done_irq`` falls unless REJECTED and REJECTED_EN hold it; DONE
+       stays set
+   * - DONE_MASK 1 to 0
+     - no change
+     - ``done_irq`` is high from the next cycle
+   * - REJECTED_EN 0 to 1
+     - no change
+     - ``done_irq`` is high from the next cycle
+   * - REJECTED_EN 1 to 0
+     - no change
+     - ``done_irq`` falls unless DONE and DONE_MASK 0 hold it
+
+DONE holds back the next task whatever DONE_MASK is: ``task_ready`` stays low
+while DONE is set, so software that masks DONE polls STATUS.DONE and still
+writes 1 to IRQ.DONE before the next task.
 
 Register port
 -------------
@@ -216,7 +256,7 @@ set, and the write sets STATUS.REJECTED instead.
      - CONTROL
      - RW
      - 0
-     - 0: RUN
+     - 0: RUN, 1: DONE_MASK, 2: REJECTED_EN
    * - 0x008
      - STATUS
      - RO
@@ -315,7 +355,10 @@ set, and the write sets STATUS.REJECTED instead.
 
 OUTCOME codes: 0 none, 1 PATH_FOUND, 2 TREE_FULL, 3 ITER_LIMIT,
 4 INVALID_ENDPOINT. STATUS.BUSY is set from the cycle after a goal beat
-begins a query until the query ends, and STATUS.DONE mirrors ``done_irq``.
+begins a query until the query ends. STATUS.DONE and STATUS.REJECTED are the
+flags themselves, whatever CONTROL lets through to ``done_irq``. CONTROL is not
+guarded: it may be written during a query, and such a write never sets
+REJECTED.
 OUTCOME, ITERATIONS, NODES, PAIRS and PATH_LENGTH are cleared when a query
 begins and hold their final values after it ends. Reserved bits read 0. The reset values of the limits and
 twists accept every angle as inside the limits and give zero twist. Because
@@ -324,8 +367,13 @@ steps across 180 degrees (0x7FFF to 0x8000), so software sets real limits
 before a query.
 
 Software loads the constants and obstacles, sets CONTROL.RUN, and then sends
-tasks. After ``done_irq`` it reads STATUS and the counters and writes 1 to
-IRQ.DONE, which lets the next task in.
+tasks. After ``done_irq`` it reads STATUS and handles each flag that is set.
+For DONE it reads the counters and writes 1 to IRQ.DONE, which lets the next
+task in. For REJECTED, which raises the interrupt only with REJECTED_EN set, it writes the
+ignored configuration again once STATUS.BUSY is clear and writes 1 to
+IRQ.REJECTED. ``done_irq`` stays high while either flag that CONTROL lets
+through is set, so an interrupt routine that clears only DONE is entered
+again.
 
 Resets
 ------
@@ -336,7 +384,8 @@ Resets
    * - reset
      - effect
    * - ``rst_core_n`` alone
-     - Every core register returns to its reset value, CONTROL.RUN included,
+     - Every core register returns to its reset value, CONTROL.RUN,
+       DONE_MASK and REJECTED_EN included,
        and the obstacle list, the held start and any query or path are
        dropped. ``task_ready``, ``obs_ready``, ``path_valid``, ``done_irq``
        and ``reg_ack`` are low while the core is in reset. A register access
@@ -348,7 +397,8 @@ Resets
    * - ``rst_reg_n`` alone
      - The port side returns to idle and ``reg_ack`` falls. The core side
        sees the request fall and returns its acknowledge to idle. A write the
-       core had already performed stays done.
+       core had already performed stays done. CONTROL, the flags and
+       ``done_irq`` keep their values.
    * - both
      - Both of the above.
 
@@ -398,3 +448,10 @@ Requests that meet
      - Waits, because ``obs_ready`` is low while 128 are held.
    * - IRQ.DONE written while a query runs
      - No effect on the running query; DONE is set again when it ends.
+   * - a guarded write during a query with REJECTED_EN set
+     - REJECTED is set and ``done_irq`` is high from the next cycle, while
+       the query runs on.
+   * - a CONTROL write performed in the cycle that a query ends
+     - DONE is set, and ``done_irq`` follows DONE with the new bits.
+   * - a query ends in the cycle that IRQ.DONE is written
+     - DONE stays set.
diff --git a/doc/spec.rst b/doc/spec.rst
index 7002ae7..b4c49cc 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -333,6 +333,21 @@ them: its search takes the key from a sequencer register and its step has a
 unit of its own. An assertion in ``cardinal_rrt`` forbids a step and the
 sequencer writing port 2 in one cycle.
 
+Register bank
+~~~~~~~~~~~~~
+
+The register bank holds CONTROL and the two flags, DONE and REJECTED, in
+ungated flops that reset with the core. CONTROL.DONE_MASK and
+CONTROL.REJECTED_EN select which flags drive ``done_irq``, which is the OR of
+DONE gated by the inverted mask and REJECTED gated by the enable, registered
+from the next values of the flags and bits so that it never glitches and
+changes in the same cycle as they do. The flags
+are set and cleared as before and read in STATUS unmasked, so ``task_ready``
+still waits for DONE to be cleared whatever the mask. Both bits are 0 after a
+core reset and after any CONTROL write that leaves them 0, which is what
+software written before the bits existed does, and ``done_irq`` then follows
+DONE alone. The register-port reset leaves them as they are.
+
 Kinematics unit
 ~~~~~~~~~~~~~~~
 
