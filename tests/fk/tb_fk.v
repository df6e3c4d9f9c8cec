`timescale 1ns/1ps
module tb_fk;

parameter LANES = 2;
parameter CASES = 200;

localparam PASSES = 16 / LANES;
localparam WORDS = 132;
localparam BUFFER_END = 33 + 3 * LANES - 1;

reg clk = 1'b0;
reg rst = 1'b1;
always #0.469 clk = ~clk;

reg          start = 1'b0;
reg          abort = 1'b0;
reg          pass_taken = 1'b0;
reg  [111:0] joint_a;
reg  [111:0] joint_d;
reg  [111:0] joint_cos;
reg  [111:0] joint_sin;
reg  [255:0] sphere_ox;
reg  [255:0] sphere_oy;
reg  [255:0] sphere_oz;
wire         busy;
wire [23:0]  rf_raddr;
wire [63:0]  rf_rdata;
wire [1:0]   rf_we;
wire [11:0]  rf_waddr;
wire [31:0]  rf_wdata;
wire         pass_ready;
wire [3:0]   pass_index;

rrt_fk #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .abort      (abort),
    .busy       (busy),
    .joint_a    (joint_a),
    .joint_d    (joint_d),
    .joint_cos  (joint_cos),
    .joint_sin  (joint_sin),
    .sphere_ox  (sphere_ox),
    .sphere_oy  (sphere_oy),
    .sphere_oz  (sphere_oz),
    .rf_raddr   (rf_raddr),
    .rf_rdata   (rf_rdata),
    .rf_we      (rf_we),
    .rf_waddr   (rf_waddr),
    .rf_wdata   (rf_wdata),
    .pass_ready (pass_ready),
    .pass_index (pass_index),
    .pass_taken (pass_taken)
);

integer errors = 0;
integer cycle = 0;

always @(posedge clk)
    cycle <= cycle + 1;

task fail;
    input [8*80-1:0] message;
    begin
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR lanes %0d cycle %0d: %0s", LANES, cycle, message);
    end
endtask

// REGISTER FILE MODEL
// Address flop per read port, bypass from a write in the data cycle, writes
// at the end of the cycle.
reg [15:0] entry [0:47];
reg [5:0]  raddr_q [0:3];

genvar k;
generate
    for (k = 0; k < 4; k = k + 1) begin : g_read
        always @(posedge clk)
            raddr_q[k] <= rf_raddr[6*k +: 6];

        assign rf_rdata[16*k +: 16] =
            rf_we[0] && rf_waddr[5:0] == raddr_q[k] ? rf_wdata[15:0] :
            rf_we[1] && rf_waddr[11:6] == raddr_q[k] ? rf_wdata[31:16] :
            entry[raddr_q[k]];
    end
endgenerate

always @(posedge clk) begin
    if (rf_we[0])
        entry[rf_waddr[5:0]] <= rf_wdata[15:0];
    if (rf_we[1])
        entry[rf_waddr[11:6]] <= rf_wdata[31:16];
end

// Write rules
integer port;
reg [5:0] address;
always @(posedge clk) begin
    if (!rst) begin
        if (rf_we == 2'b11 && rf_waddr[5:0] == rf_waddr[11:6])
            fail("two writes to one entry");
        for (port = 0; port < 2; port = port + 1) begin
            address = rf_waddr[6*port +: 6];
            if (rf_we[port]) begin
                if (!busy)
                    fail("write while not busy");
                if (address < 21 || address > BUFFER_END)
                    fail("write outside the kinematics entries");
                if (address >= 33 && pass_ready)
                    fail("buffer written while a pass is presented");
            end
        end
    end
end

// COLLISION UNIT MODEL
reg [15:0] vec [0:CASES*WORDS-1];
integer    base;
integer    next_pass;
integer    hold = -1;
integer    max_delay = 0;
reg        collision_on = 1'b0;
reg        check_fall = 1'b0;
reg        check_idle = 1'b0;
integer    start_cycle;
integer    first_ready;
integer    last_ready;
integer    seed;
integer    lane;
integer    r;
integer    sphere;

always @(posedge clk) begin
    if (check_fall && pass_ready)
        fail("pass_ready did not fall after pass_taken");
    if (check_idle && busy)
        fail("busy still high after the last pass_taken");
    check_fall <= pass_taken;
    check_idle <= pass_taken && next_pass == PASSES;
    pass_taken <= 1'b0;
    if (collision_on && pass_ready && !pass_taken && hold < 0) begin
        if (pass_index != next_pass[3:0])
            fail("pass_index out of order");
        if (next_pass == 0)
            first_ready = cycle - start_cycle;
        if (next_pass == PASSES - 1)
            last_ready = cycle - start_cycle;
        hold = max_delay == 0 ? 0 : {$random(seed)} % (max_delay + 1);
    end
    if (collision_on && hold == 0) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            sphere = LANES * next_pass + lane;
            for (r = 0; r < 3; r = r + 1) begin
                if (entry[33 + 3 * lane + r] !== vec[base + 83 + 3 * sphere + r]) begin
                    fail("sphere centre mismatch");
                    if (errors <= 20)
                        $display("    sphere %0d coordinate %0d: got %0d, expected %0d", sphere, r,
                                 $signed(entry[33 + 3 * lane + r]), $signed(vec[base + 83 + 3 * sphere + r]));
                end
            end
        end
        pass_taken <= 1'b1;
        next_pass = next_pass + 1;
        hold = -1;
    end else if (hold > 0) begin
        hold = hold - 1;
    end
end

// Barrier stalls
integer stalls;
always @(posedge clk) begin
    if (dut.running && dut.fetching && !dut.advance)
        stalls = stalls + 1;
end

// Coverage of saturation and abort points
integer product_saturations = 0;
integer sum_saturations = 0;
integer aborts_early = 0;
integer aborts_issuing = 0;
integer aborts_held = 0;
generate
    for (k = 0; k < 4; k = k + 1) begin : g_cover
        always @(posedge clk) begin
            if (dut.g_lane[k].u_mac.partial_valid && (dut.g_lane[k].u_mac.scaled_high || dut.g_lane[k].u_mac.scaled_low))
                product_saturations = product_saturations + 1;
            if (dut.g_lane[k].u_mac.product_valid && dut.g_lane[k].u_mac.product_add
                && dut.g_lane[k].u_mac.sum[16] != dut.g_lane[k].u_mac.sum[15])
                sum_saturations = sum_saturations + 1;
        end
    end
endgenerate

always @(posedge clk) begin
    if (abort && busy) begin
        if (!dut.fetching)
            aborts_early = aborts_early + 1;
        else if (dut.schedule_barrier && dut.pending)
            aborts_held = aborts_held + 1;
        else
            aborts_issuing = aborts_issuing + 1;
    end
end

// CASES
integer c;
integer i;
integer mode;
integer limit;
integer abort_at;
integer zero_first;
integer zero_last;
integer zero_stalls;
reg [15:0] q [0:6];

task load_case;
    input integer index;
    begin
        base = index * WORDS;
        for (i = 0; i < 7; i = i + 1) begin
            joint_a[16*i +: 16] = vec[base + i];
            joint_d[16*i +: 16] = vec[base + 7 + i];
            joint_cos[16*i +: 16] = vec[base + 14 + i];
            joint_sin[16*i +: 16] = vec[base + 21 + i];
            q[i] = vec[base + 76 + i];
        end
        for (i = 0; i < 16; i = i + 1) begin
            sphere_ox[16*i +: 16] = vec[base + 28 + i];
            sphere_oy[16*i +: 16] = vec[base + 44 + i];
            sphere_oz[16*i +: 16] = vec[base + 60 + i];
        end
        @(negedge clk);
        for (i = 0; i < 48; i = i + 1)
            entry[i] = $random(seed);
        for (i = 0; i < 7; i = i + 1)
            entry[14 + i] = q[i];
    end
endtask

task launch;
    begin
        next_pass = 0;
        hold = -1;
        stalls = 0;
        first_ready = -1;
        last_ready = -1;
        collision_on = 1'b1;
        @(posedge clk);
        start <= 1'b1;
        start_cycle = cycle + 1;
        @(posedge clk);
        start <= 1'b0;
        @(negedge clk);
        if (!busy)
            fail("busy low after start");
    end
endtask

task finish_run;
    begin
        limit = 0;
        while (busy && limit < 4000) begin
            @(posedge clk);
            limit = limit + 1;
        end
        if (busy)
            fail("run does not finish");
        if (next_pass != PASSES)
            fail("not every pass was presented");
        if (pass_ready)
            fail("pass_ready high after the run");
        for (i = 0; i < 7; i = i + 1)
            if (entry[14 + i] !== q[i])
                fail("Q changed");
        collision_on = 1'b0;
        repeat (3) @(posedge clk);
    end
endtask

task abort_run;
    input integer after;
    begin
        repeat (after) @(posedge clk);
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
        @(negedge clk);
        collision_on = 1'b0;
        hold = -1;
        limit = 0;
        while (busy && limit < 100) begin
            @(posedge clk);
            limit = limit + 1;
        end
        if (busy)
            fail("abort does not drain");
        // Nothing may still be in flight once busy is low
        repeat (40) begin
            @(posedge clk);
            if (rf_we != 2'b00 || pass_ready || busy)
                fail("activity after the abort drained");
        end
    end
endtask

reg [8*256-1:0] vectors;

initial begin
    if (!$value$plusargs("vectors=%s", vectors))
        vectors = "fk_cases.hex";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    $readmemh(vectors, vec);
    joint_a = 0;
    joint_d = 0;
    joint_cos = 0;
    joint_sin = 0;
    sphere_ox = 0;
    sphere_oy = 0;
    sphere_oz = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    zero_first = -1;
    zero_last = -1;
    zero_stalls = -1;
    for (c = 0; c < CASES; c = c + 1) begin
        mode = c == 0 ? 0 : c % 6;
        load_case(c);
        max_delay = mode == 0 || mode == 3 ? 0 : 70;
        launch;

        // Abort early, mid-schedule, or while held at a barrier, then rerun
        if (mode == 5) begin
            abort_at = {$random(seed)} % 160;
            max_delay = 70;
            abort_run(abort_at);
            load_case(c);
            launch;
        end
        finish_run;
        if (c == 0) begin
            zero_first = first_ready;
            zero_last = last_ready;
            zero_stalls = stalls;
        end
    end

    $display("lanes %0d: %0d cases, start to pass 0 ready %0d cycles, to pass %0d ready %0d cycles, %0d barrier stalls (collision unit takes at once)",
             LANES, CASES, zero_first, PASSES - 1, zero_last, zero_stalls);
    $display("lanes %0d: %0d product and %0d sum saturations, aborts %0d before issue, %0d issuing, %0d held at a barrier",
             LANES, product_saturations, sum_saturations, aborts_early, aborts_issuing, aborts_held);
    if (errors == 0)
        $display("PASS tb_fk lanes %0d", LANES);
    else
        $display("FAIL tb_fk lanes %0d: %0d errors", LANES, errors);
    $finish;
end

endmodule
