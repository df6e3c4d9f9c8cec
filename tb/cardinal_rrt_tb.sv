`timescale 1ns/1ps

// Self-checking top-level bench of Cardinal-RRT, run from a command stream in tests/cases.

// The clock period and the reset lengths come from plusargs and the stream, so
// their delays are not constants, and the bench processes keep their state in
// blocking assignments on purpose.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
module cardinal_rrt_tb;

  // COMMANDS
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_HEADER     = 8'h01;
  localparam logic [7:0] OP_NOTE       = 8'h02;
  localparam logic [7:0] OP_WRITE      = 8'h03;
  localparam logic [7:0] OP_READ       = 8'h04;
  localparam logic [7:0] OP_READ_EITHER = 8'h05;
  localparam logic [7:0] OP_TASK       = 8'h06;
  localparam logic [7:0] OP_OBS        = 8'h07;
  localparam logic [7:0] OP_QUERY      = 8'h08;
  localparam logic [7:0] OP_PATH       = 8'h09;
  localparam logic [7:0] OP_WAIT_DONE  = 8'h0A;
  localparam logic [7:0] OP_WAIT_TASKS = 8'h0B;
  localparam logic [7:0] OP_WAIT_OBS   = 8'h0C;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h0D;
  localparam logic [7:0] OP_WAIT_BEGIN = 8'h0E;
  localparam logic [7:0] OP_CYCLES     = 8'h0F;
  localparam logic [7:0] OP_PATH_READY = 8'h10;
  localparam logic [7:0] OP_GAPS       = 8'h11;
  localparam logic [7:0] OP_RESET      = 8'h12;
  localparam logic [7:0] OP_ARM_RESET  = 8'h13;
  localparam logic [7:0] OP_QUIET      = 8'h14;
  localparam logic [7:0] OP_LIMIT      = 8'h15;
  localparam logic [7:0] OP_MEASURE    = 8'h16;
  localparam logic [7:0] OP_FIGURE     = 8'h17;
  localparam logic [7:0] OP_RANDOM     = 8'h18;
  localparam logic [7:0] OP_HELD_RESET = 8'h19;

  // REGISTERS
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_IRQ       = 12'h00C;
  localparam logic [11:0] ADDR_OBS_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_CONFIG    = 12'h02C;
  localparam logic [11:0] ADDR_PAIRS     = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h43525254;
  localparam logic [127:0] GOAL_BEAT = 128'h1 << 112;
  localparam int STREAM_DEPTH = 65536;
  localparam int REG_TIMEOUT = 500;      // clk_reg cycles for reg_ack to answer
  localparam int RESET_GRACE = 3;        // edges for a reset to pass its synchronizer and act
  localparam int MAX_SHOWN = 40;
  localparam int MAX_ERRORS = 200;

  localparam int M_IDLE = 0, M_GAP = 1, M_REQ = 2, M_RELEASE = 3, M_HOLD = 4;
  localparam int ACCESS_OK = 0, ACCESS_ABORTED = 1, ACCESS_TIMEOUT = 2;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         task_valid;
  logic         task_ready;
  logic [127:0] task_data;
  logic         obs_valid;
  logic         obs_ready;
  logic [63:0]  obs_data;
  logic         path_valid;
  logic         path_ready;
  logic [127:0] path_data;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         done_irq;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  cardinal_rrt dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .task_valid  (task_valid),
    .task_ready  (task_ready),
    .task_data   (task_data),
    .obs_valid   (obs_valid),
    .obs_ready   (obs_ready),
    .obs_data    (obs_data),
    .path_valid  (path_valid),
    .path_ready  (path_ready),
    .path_data   (path_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .done_irq    (done_irq),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  logic [159:0] stream [STREAM_DEPTH];
  string        test_name;
  int           errors;
  bit           started;
  bit           armed;                   // checks run from the end of the first reset
  bit           finished;
  longint       cycle;                   // clk_core rising edges
  longint       watchdog;
  real          core_period = 0.938;
  longint       core_half_ps;
  longint       reg_phase_ps;
  longint       min_core_ps;
  longint       min_reg_ps;
  logic [63:0]  rng_state = 64'h2545F4914F6CDD1D;

  // port drivers
  logic [127:0] task_q[$];
  logic [63:0]  obs_q[$];
  bit           obs_with_goal_q[$];
  int           task_gap, obs_gap, reg_gap;
  int           task_wait, obs_wait;
  int           ready_mode, ready_low, ready_high, ready_count;
  bit           ready_phase;
  longint       random_until;

  // expected results
  logic [127:0] path_q[$];
  int           query_length_q[$];
  int           query_limit_q[$];        // core cycles from the goal beat to done_irq, 0 for no limit
  logic [15:0]  limit_lower [7];
  logic [15:0]  limit_upper [7];

  // query tracking
  bit           start_held, query_open, goal_previous, in_path, measured;
  int           current_length, current_beats, current_limit;
  longint       goal_cycle, last_beat_cycle;
  int           begun, done_rises, done_waited, aborted, dropped, beats_checked;
  bit           run_allowed, irq_clear_seen;
  int           obs_held;
  int           core_low;
  bit           previous_valid, previous_ready, previous_done;
  logic [127:0] previous_data;

  // register port
  int           access_wanted, access_served;
  bit           access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata, access_rdata;
  int           access_status;
  int           access_core_epoch;
  longint       access_start_ps;
  bit           access_query_start, access_query_end;
  int           master_state, master_gap, master_wait;
  int           reg_low, core_low_reg, since_reset_reg;
  bit           hold_request;            // keep reg_req high after reg_ack until the ack falls
  bit           ack_previous, req_previous, write_previous;
  logic [31:0]  rdata_previous;
  int           reads_checked, reads_zeroed, reads_aborted, writes_done;

  // resets
  int           reset_kind, reset_armed_kind;
  longint       reset_length_ps, reset_delay_ps;
  bit           arm_raised;
  longint       arm_raise_ps;
  int           core_epoch, reg_epoch;
  longint       core_release_ps;
  int           resets_applied;
  int           phase_count [4];         // {reg_req, reg_ack} when a reset was applied
  int           held_edges [2][4];       // by scan_mode: edges to reg_ack, task_ready, obs_ready low, obs_ready high
  bit           held_measured [2];

  // validate_cycles
  bit           measuring;
  longint       busy_sum, pairs_sum;
  int           measured_queries;

  // HELPERS
  function automatic void fail(input string what);
    real t;
    t = $realtime;
    errors++;
    if (errors <= MAX_SHOWN) $display("%12.3f ns ERROR %s", t, what);
    else if (errors == MAX_SHOWN + 1) $display("further errors are counted but not shown");
  endfunction

  function automatic void note(input string what);
    real t;
    t = $realtime;
    $display("%12.3f ns %s", t, what);
  endfunction

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int random_below(input int n);
    if (n <= 1) return 0;
    return int'(random32() % 32'(n));
  endfunction

  // $realtime is copied to a real first, because Verilator drops its fraction inside a product.
  function automatic longint now_ps();
    real t;
    t = $realtime;
    t = t * 1000.0;
    return longint'(t);
  endfunction

  function automatic bit on_edge(input longint t);
    if (t % core_half_ps == 0) return 1'b1;
    if (t >= reg_phase_ps && (t - reg_phase_ps) % 2000 == 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit inside_limits(input logic [127:0] beat);
    logic [15:0] offset, span;
    for (int j = 0; j < 7; j++) begin
      offset = beat[16 * j +: 16] - limit_lower[j];
      span = limit_upper[j] - limit_lower[j];
      if (offset > span) return 1'b0;
    end
    return 1'b1;
  endfunction

  // CLOCKS
  initial begin
    wait (started);
    forever #(real'(core_half_ps) / 1000.0) clk_core = ~clk_core;
  end

  initial begin
    wait (started);
    #(real'(reg_phase_ps) / 1000.0);
    forever #2.0 clk_reg = ~clk_reg;
  end

  // RESETS
  // Every reset edge is moved off the clock edges by a picosecond or two, so
  // that the bench itself never races the design at an edge.
  initial begin : resets
    int kind;
    longint length, target;
    forever begin
      wait (reset_kind != 0);
      kind = reset_kind;
      if (reset_armed_kind != 0) begin
        wait (arm_raised);
        target = arm_raise_ps + reset_delay_ps;
        if (target > now_ps()) #(real'(target - now_ps()) / 1000.0);
      end
      length = reset_length_ps;
      if (length == 0) length = (kind & 1) != 0 ? min_core_ps : min_reg_ps;
      while (on_edge(now_ps())) #0.001;

      phase_count[{reg_req, reg_ack}]++;
      if ((kind & 1) != 0) begin
        rst_core_n = 1'b0;
        core_epoch++;
      end
      if ((kind & 2) != 0) begin
        rst_reg_n = 1'b0;
        reg_epoch++;
      end
      #(real'(length) / 1000.0);
      while (on_edge(now_ps())) #0.001;

      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      if ((kind & 1) != 0) core_release_ps = now_ps();
      armed = 1'b1;
      resets_applied++;
      arm_raised = 1'b0;
      reset_armed_kind = 0;
      reset_kind = 0;
    end
  end

  // CORE SIDE
  // One process samples every core port before the edge, checks it and
  // drives the next values, so the bench has no races of its own.
  always @(posedge clk_core) begin : core_side
    bit task_taken, obs_taken, path_taken, goal_begins;
    bit next_is_goal;
    task_taken = task_valid && task_ready;
    obs_taken = obs_valid && obs_ready;
    path_taken = path_valid && path_ready;
    goal_begins = 1'b0;
    cycle++;
    if (errors >= MAX_ERRORS && !finished) begin
      $display("stopping after %0d errors", errors);
      report();
    end
    if (cycle > watchdog && !finished) begin
      $display("watchdog: the run did not end within %0d core cycles", watchdog);
      errors++;
      report();
    end

    core_low = rst_core_n ? 0 : core_low + 1;
    if (armed && core_low > RESET_GRACE && (task_ready || obs_ready || path_valid || done_irq))
      fail($sformatf("core output high in core reset: task_ready %b obs_ready %b path_valid %b done_irq %b",
                     task_ready, obs_ready, path_valid, done_irq));

    // a core reset drops everything queued, as the design drops its state
    if (armed && !rst_core_n) begin
      if (query_open) aborted++;
      task_q.delete();
      obs_q.delete();
      obs_with_goal_q.delete();
      path_q.delete();
      query_length_q.delete();
      query_limit_q.delete();
      start_held = 1'b0;
      query_open = 1'b0;
      goal_previous = 1'b0;
      in_path = 1'b0;
      run_allowed = 1'b0;
      irq_clear_seen = 1'b1;
      obs_held = 0;
      dropped = 0;
      task_taken = 1'b0;
      obs_taken = 1'b0;
      path_taken = 1'b0;
    end

    if (armed && rst_core_n) begin
      // handshake rules
      if (goal_previous && task_ready) fail("task_ready still high in the cycle after a goal beat");
      goal_previous = 1'b0;
      if (previous_valid && !previous_ready && !(path_valid && path_data == previous_data))
        fail("path beat withdrawn or changed before it was taken");

      // obstacles, before the task so that one taken with the goal beat is legal
      if (obs_taken) begin
        if (query_open && !(current_length > 0 && current_beats == current_length))
          fail("obstacle taken while a query is in progress");
        if (obs_held >= 128) fail("obstacle taken with 128 held");
        if (obs_with_goal_q.size() > 0 && obs_with_goal_q[0] &&
            !(task_taken && task_data[112] && start_held))
          fail("obstacle meant for the goal cycle taken without the goal beat");
        obs_held++;
      end

      // tasks
      if (task_taken) begin
        if (!run_allowed) fail("task beat taken while CONTROL.RUN is clear");
        if (query_open) fail("task beat taken while a query or its path is in progress");
        if (done_irq) fail("task beat taken while done_irq is high");
        if (!task_data[112]) begin
          start_held = 1'b1;
        end else if (start_held) begin
          start_held = 1'b0;
          goal_begins = 1'b1;
        end else begin
          if (dropped < 65535) dropped++;
        end
      end
      if (goal_begins) begin
        if (query_length_q.size() == 0) begin
          fail("a query began that the stream did not declare");
          current_length = 0;
          current_limit = 0;
        end else begin
          current_length = query_length_q.pop_front();
          current_limit = query_limit_q.pop_front();
        end
        query_open = 1'b1;
        current_beats = 0;
        goal_cycle = cycle;
        goal_previous = 1'b1;
        measured = measuring;
        begun++;
      end

      // path beats
      if (path_taken) begin
        if (!query_open || current_beats >= current_length || path_q.size() == 0) begin
          fail($sformatf("unexpected path beat %032h", path_data));
        end else begin
          if (path_data != path_q[0])
            fail($sformatf("path beat %0d of %0d: got %032h, expected %032h",
                           current_beats + 1, current_length, path_data, path_q[0]));
          void'(path_q.pop_front());
          current_beats++;
          beats_checked++;
          if (current_beats == current_length) last_beat_cycle = cycle;
        end
        if (path_data[125:112] != 0) fail("path beat bits 125:112 not zero");
        if (!inside_limits(path_data)) fail($sformatf("path beat outside the joint limits: %032h", path_data));
        if (path_data[126]) begin
          if (in_path) fail("first path beat before the last beat of the previous path");
          in_path = 1'b1;
        end else if (!in_path) begin
          fail("path beat without a first beat before it");
        end
        if (path_data[127]) in_path = 1'b0;
      end

      // interrupt
      if (done_irq && !previous_done) begin
        if (!query_open) begin
          fail("done_irq rose with no query in progress");
        end else begin
          if (current_beats != current_length)
            fail($sformatf("done_irq rose after %0d of %0d path beats", current_beats, current_length));
          if (current_limit > 0 && cycle - 1 - goal_cycle > longint'(current_limit))
            fail($sformatf("done_irq rose %0d core cycles after the goal beat, limit %0d", cycle - 1 - goal_cycle,
                           current_limit));
          if (measured) begin
            busy_sum += (current_length > 0 ? last_beat_cycle : cycle - 1) - goal_cycle;
            measured_queries++;
          end
        end
        query_open = 1'b0;
        irq_clear_seen = 1'b0;
        done_rises++;
      end
      if (!done_irq && previous_done && !irq_clear_seen) fail("done_irq fell without a write to IRQ.DONE");
    end

    previous_valid = path_valid && rst_core_n;
    previous_ready = path_ready;
    previous_data = path_data;
    previous_done = done_irq;

    // DRIVE
    if (!armed && cycle < random_until) begin
      task_valid <= random32() < 32'h6000_0000;
      task_data <= {random32(), random32(), random32(), random32()};
      obs_valid <= random32() < 32'h6000_0000;
      obs_data <= {random32(), random32()};
      path_ready <= random32() < 32'h8000_0000;
    end else begin
      // task port
      if (task_taken) begin
        void'(task_q.pop_front());
        task_wait = random_below(task_gap + 1);
        if (obs_with_goal_q.size() > 0 && obs_with_goal_q[0]) task_wait = 0;
      end
      if (task_valid && !task_taken && rst_core_n) begin
        task_valid <= 1'b1;
      end else if (!rst_core_n || task_q.size() == 0) begin
        task_valid <= 1'b0;
      end else if (task_wait > 0) begin
        task_wait--;
        task_valid <= 1'b0;
      end else begin
        task_valid <= 1'b1;
        task_data <= task_q[0];
      end

      // obstacle port; a beat marked for the goal cycle goes out with the goal beat
      if (obs_taken) begin
        void'(obs_q.pop_front());
        void'(obs_with_goal_q.pop_front());
        obs_wait = random_below(obs_gap + 1);
      end
      if (obs_valid && !obs_taken && rst_core_n) begin
        obs_valid <= 1'b1;
      end else if (!rst_core_n || obs_q.size() == 0) begin
        obs_valid <= 1'b0;
      end else if (obs_with_goal_q[0]) begin
        next_is_goal = task_q.size() > 0 && (task_q[0] & GOAL_BEAT) != '0;
        if (task_taken && !task_data[112] && next_is_goal) begin
          obs_valid <= 1'b1;
          obs_data <= obs_q[0];
        end else begin
          obs_valid <= 1'b0;
        end
      end else if (obs_wait > 0) begin
        obs_wait--;
        obs_valid <= 1'b0;
      end else begin
        obs_valid <= 1'b1;
        obs_data <= obs_q[0];
      end

      // path port
      case (ready_mode)
        0: path_ready <= 1'b1;
        1: path_ready <= random_below(100) < ready_low;
        2: path_ready <= 1'b0;
        default: begin
          if (ready_count <= 0) begin
            ready_phase = !ready_phase;
            ready_count = ready_phase ? ready_high : ready_low;
          end
          ready_count--;
          path_ready <= ready_phase;
        end
      endcase
    end
  end

  // REGISTER SIDE
  // The bus-functional master of the four-phase port, and its protocol checks.
  always @(posedge clk_reg) begin : reg_side
    reg_low = rst_reg_n ? 0 : reg_low + 1;
    core_low_reg = rst_core_n ? 0 : core_low_reg + 1;
    since_reset_reg = (rst_reg_n && rst_core_n) ? since_reset_reg + 1 : 0;

    if (armed && (reg_low > RESET_GRACE || core_low_reg > RESET_GRACE) && reg_ack)
      fail("reg_ack high in reset");
    if (armed && rst_reg_n && rst_core_n) begin
      if (reg_ack && !ack_previous && !(reg_req && req_previous))
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_previous && req_previous && since_reset_reg > 8)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_previous && !write_previous && reg_rdata != rdata_previous && since_reset_reg > 8)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_previous = reg_ack;
    req_previous = reg_req;
    write_previous = reg_write;
    rdata_previous = reg_rdata;

    if (!armed && cycle < random_until) begin
      reg_req <= random32() < 32'h8000_0000;
      reg_write <= random32() < 32'h8000_0000;
      reg_addr <= 12'(random32());
      reg_wdata <= random32();
    end else if (!rst_reg_n) begin
      // the master is reset with the port and gives up its access
      reg_req <= 1'b0;
      if (master_state != M_IDLE) begin
        access_status = ACCESS_ABORTED;
        master_state = M_IDLE;
        access_served = access_wanted;
      end
    end else begin
      case (master_state)
        M_IDLE: begin
          reg_req <= 1'b0;
          if (access_wanted != access_served) begin
            master_gap = random_below(reg_gap + 1);
            master_state = M_GAP;
          end
        end
        M_REQ: begin
          if (reg_ack && hold_request) begin
            access_rdata = reg_rdata;
            master_state = M_HOLD;
          end else if (reg_ack) begin
            access_rdata = reg_rdata;
            reg_req <= 1'b0;
            master_state = M_RELEASE;
            master_wait = 0;
          end else if (master_wait >= REG_TIMEOUT) begin
            fail($sformatf("no reg_ack for the access to %03h", access_addr));
            access_status = ACCESS_TIMEOUT;
            reg_req <= 1'b0;
            master_state = M_RELEASE;
            master_wait = 0;
          end else begin
            master_wait++;
          end
        end
        M_HOLD: begin
          if (!reg_ack) begin
            reg_req <= 1'b0;
            master_state = M_RELEASE;
            master_wait = 0;
          end
        end
        M_RELEASE: begin
          master_wait++;
          if (!reg_ack || master_wait > REG_TIMEOUT) begin
            if (reg_ack) fail($sformatf("reg_ack stuck high after the access to %03h", access_addr));
            if (access_write && access_addr[11:2] == ADDR_CONTROL[11:2] && !access_wdata[0]) run_allowed = 1'b0;
            access_query_end = query_open;
            master_state = M_IDLE;
            access_served = access_wanted;
          end
        end
        default: ;
      endcase

      // the request rises here, after any gap
      if (master_state == M_GAP) begin
        if (master_gap > 0) begin
          master_gap--;
        end else begin
          reg_req <= 1'b1;
          reg_write <= access_write;
          reg_addr <= access_addr;
          reg_wdata <= access_wdata;
          master_state = M_REQ;
          master_wait = 0;
          access_status = ACCESS_OK;
          access_core_epoch = core_epoch;
          access_start_ps = now_ps();
          access_query_start = query_open;
          if (reset_armed_kind != 0 && !arm_raised) begin
            arm_raised = 1'b1;
            arm_raise_ps = access_start_ps;
          end
          if (access_write) begin
            if (access_addr[11:2] == ADDR_CONTROL[11:2] && access_wdata[0]) run_allowed = 1'b1;
            if (access_addr[11:2] == ADDR_IRQ[11:2] && access_wdata[0]) irq_clear_seen = 1'b1;
            if (access_addr[11:2] == ADDR_OBS_CLEAR[11:2] && !query_open) obs_held = 0;
          end
        end
      end
    end
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_wanted++;
    while (access_served != access_wanted) @(posedge clk_reg);

    // a reset armed on this access has to be over before the stream goes on
    if (reset_armed_kind != 0) wait (reset_kind == 0);
  endtask

  // A read that a core reset overlapped, or that began before the port side
  // saw the core come out of reset, may return 0 instead of the value.
  function automatic bit straddled();
    return access_core_epoch != core_epoch || access_start_ps < core_release_ps + 20000;
  endfunction

  task automatic command_write(input logic [12:0] arg, input logic [31:0] data);
    access(1'b1, arg[11:0], data[31:0]);
    writes_done++;
    if (arg[12] && !(access_query_start && access_query_end))
      fail($sformatf("write to %03h was meant to land during a query", arg[11:0]));
  endtask

  task automatic command_read(input logic [12:0] arg, input logic [63:0] data);
    logic [31:0] expected, mask;
    expected = data[31:0];
    mask = data[63:32];
    access(1'b0, arg[11:0], 32'h0);
    if (access_status == ACCESS_ABORTED) begin
      reads_aborted++;
      return;
    end
    reads_checked++;
    if (arg[12] && !(access_query_start && access_query_end))
      fail($sformatf("read of %03h was meant to land during a query", arg[11:0]));
    if ((access_rdata & mask) != (expected & mask)) begin
      if (straddled() && access_rdata == 32'h0) reads_zeroed++;
      else fail($sformatf("read %03h: got %08h, expected %08h under mask %08h",
                          arg[11:0], access_rdata, expected, mask));
    end
    if (measuring && arg[11:0] == ADDR_PAIRS) pairs_sum += longint'(access_rdata);
  endtask

  task automatic command_read_either(input logic [11:0] arg, input logic [95:0] data);
    logic [31:0] value, mask;
    mask = data[95:64];
    access(1'b0, arg[11:0], 32'h0);
    if (access_status == ACCESS_ABORTED) begin
      reads_aborted++;
      return;
    end
    reads_checked++;
    value = access_rdata & mask;
    if (value != (data[31:0] & mask) && value != (data[63:32] & mask))
      fail($sformatf("read %03h: got %08h, expected %08h or %08h under mask %08h",
                     arg[11:0], access_rdata, data[31:0], data[63:32], mask));
  endtask

  // WAITS
  function automatic int counter(input int which);
    case (which)
      0: return done_rises;
      1: return current_beats;
      default: return begun;
    endcase
  endfunction

  task automatic wait_core(input int which, input int timeout, input int target);
    string what [3] = '{"done_irq", "path beats", "a query to begin"};
    int n;
    n = 0;
    while (counter(which) < target && n < timeout) begin
      @(posedge clk_core);
      n++;
    end
    if (counter(which) < target) fail($sformatf("timeout after %0d core cycles waiting for %s", timeout, what[which]));
  endtask

  task automatic wait_queue_empty(input bit obstacles, input int timeout);
    int n;
    n = 0;
    while ((obstacles ? (obs_q.size() != 0 || obs_valid) : (task_q.size() != 0 || task_valid)) && n < timeout) begin
      @(posedge clk_core);
      n++;
    end
    if (obstacles ? obs_q.size() != 0 : task_q.size() != 0)
      fail($sformatf("timeout after %0d core cycles: %0d %s beats not taken", timeout,
                     obstacles ? obs_q.size() : task_q.size(), obstacles ? "obstacle" : "task"));
  endtask

  task automatic quiet(input logic [3:0] signals, input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk_core);
      if (signals[0] && task_ready) fail("task_ready high where it must stay low");
      if (signals[1] && obs_ready) fail("obs_ready high where it must stay low");
      if (signals[2] && path_valid) fail("path_valid high where it must stay low");
      if (signals[3] && done_irq) fail("done_irq high where it must stay low");
    end
  endtask

  task automatic request_reset(input int kind, input longint length_ps, input longint delay_ps, input bit on_access);
    reset_length_ps = length_ps;
    reset_delay_ps = delay_ps;
    arm_raised = 1'b0;
    reset_armed_kind = on_access ? kind : 0;
    reset_kind = kind;
    if (!on_access) wait (reset_kind == 0);
  endtask

  // HELD RESET
  // A read is held acknowledged while the core reset pin falls, and the edges
  // from each pin change to the outputs that follow it are counted. In
  // scan_mode every count must be two fewer, because the two synchronizer
  // stages are bypassed.
  task automatic held_reset(input bit mode);
    string what [4] = '{"reg_ack low", "task_ready low", "obs_ready low", "obs_ready high"};
    int edges [4];
    longint fall_ps;
    hold_request = 1'b1;
    access_write = 1'b0;
    access_addr = ADDR_ID;
    access_wdata = '0;
    access_wanted++;
    while (master_state != M_HOLD && access_served != access_wanted) @(posedge clk_reg);
    if (master_state != M_HOLD) begin
      fail("the held read was not acknowledged");
      hold_request = 1'b0;
      return;
    end
    @(posedge clk_reg);
    #0.5;
    scan_mode = mode;
    repeat (4) @(posedge clk_core);
    if (!reg_ack || !task_ready || !obs_ready)
      fail($sformatf("before the held reset: reg_ack %b task_ready %b obs_ready %b, all expected high",
                     reg_ack, task_ready, obs_ready));

    #0.1;
    while (on_edge(now_ps())) #0.001;
    phase_count[{reg_req, reg_ack}]++;
    rst_core_n = 1'b0;
    core_epoch++;
    fall_ps = now_ps();
    edges = '{0, 0, 0, 0};
    fork
      for (int n = 1; n <= 12 && edges[0] == 0; n++) begin
        @(posedge clk_reg);
        @(negedge clk_reg);
        if (!reg_ack) edges[0] = n;
      end
      for (int n = 1; n <= 24 && (edges[1] == 0 || edges[2] == 0); n++) begin
        @(posedge clk_core);
        @(negedge clk_core);
        if (edges[1] == 0 && !task_ready) edges[1] = n;
        if (edges[2] == 0 && !obs_ready) edges[2] = n;
      end
    join
    if (now_ps() < fall_ps + min_core_ps) #(real'(fall_ps + min_core_ps - now_ps()) / 1000.0);
    while (on_edge(now_ps())) #0.001;
    rst_core_n = 1'b1;
    core_release_ps = now_ps();
    resets_applied++;
    for (int n = 1; n <= 24 && edges[3] == 0; n++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      if (obs_ready) edges[3] = n;
    end

    for (int n = 0; n < REG_TIMEOUT && access_served != access_wanted; n++) @(posedge clk_reg);
    if (access_served != access_wanted) fail("reg_ack of the held read did not fall after the core reset");
    while (access_served != access_wanted) @(posedge clk_reg);
    hold_request = 1'b0;
    if (access_rdata != ID_VALUE) fail($sformatf("held read of ID returned %08h", access_rdata));
    repeat (4) @(posedge clk_reg);
    #0.5;
    scan_mode = 1'b0;

    note($sformatf({"held core reset, scan_mode %0d: reg_ack low after %0d clk_reg edges, task_ready and ",
                    "obs_ready low after %0d and %0d clk_core edges, obs_ready high %0d after the release"},
                   mode, edges[0], edges[1], edges[2], edges[3]));
    if (edges[0] == 0 || edges[1] == 0 || edges[2] == 0 || edges[3] == 0)
      fail("an output did not follow the held core reset");
    held_edges[mode] = edges;
    held_measured[mode] = 1'b1;
    if (mode && held_measured[0]) begin
      for (int i = 0; i < 4; i++)
        if (held_edges[1][i] != held_edges[0][i] - 2)
          fail($sformatf("%s %0d edges after the reset pin in scan_mode and %0d without, expected two fewer",
                         what[i], held_edges[1][i], held_edges[0][i]));
    end
  endtask

  // REPORT
  task automatic report();
    if (finished) return;
    finished = 1'b1;
    if (task_q.size() != 0 || obs_q.size() != 0)
      fail($sformatf("run ended with %0d task and %0d obstacle beats not taken", task_q.size(), obs_q.size()));
    if (path_q.size() != 0 || query_length_q.size() != 0)
      fail($sformatf("run ended with %0d path beats and %0d queries still expected", path_q.size(),
                     query_length_q.size()));
    $display("run %s: %0d queries begun, %0d aborted by reset, %0d path beats checked, %0d goal beats dropped",
             test_name, begun, aborted, beats_checked, dropped);
    $display("run %s: %0d register reads checked (%0d read 0 across a core reset, %0d cut by a port reset), %0d writes",
             test_name, reads_checked, reads_zeroed, reads_aborted, writes_done);
    $display("run %s: %0d resets; {reg_req,reg_ack} at reset 00:%0d 01:%0d 10:%0d 11:%0d", test_name, resets_applied,
             phase_count[0], phase_count[1], phase_count[2], phase_count[3]);
    $display("run %s: %0d core cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // STREAM
  initial begin : interpreter
    string file_name;
    string text;
    real period;
    logic [159:0] word;
    logic [7:0] op;
    logic [23:0] arg;
    logic [127:0] data;
    longint figure;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_half_ps = longint'(core_period * 500.0);
    file_name = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < STREAM_DEPTH; i++) stream[i] = '0;
    $readmemh(file_name, stream);
    word = stream[0];
    if (word[159:152] != OP_HEADER) begin
      fail($sformatf("cannot read a command stream from %s", file_name));
      report();
    end else begin
      // header: clk_reg phase, watchdog and reset state at time 0
      reg_phase_ps = longint'(word[151:128]);
      watchdog = longint'(word[31:0]);
      rng_state = rng_state ^ {word[63:0]} ^ {32'h0, word[151:128], 8'h0};
      min_core_ps = 16 * 2 * core_half_ps;
      if (min_core_ps < 12000) min_core_ps = 12000;
      min_reg_ps = 12000;
      if (word[32]) begin
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
      for (int j = 0; j < 7; j++) begin
        limit_lower[j] = 16'h8000;
        limit_upper[j] = 16'h7FFF;
      end
      irq_clear_seen = 1'b1;
      note($sformatf("run %s, clk_core %0d ps, clk_reg 4000 ps from %0d ps", test_name, 2 * core_half_ps,
                     reg_phase_ps));
      started = 1'b1;

      text = "";
      for (int pc = 1; pc < STREAM_DEPTH && !finished; pc++) begin
        word = stream[pc];
        op = word[159:152];
        arg = word[151:128];
        data = word[127:0];
        case (op)
          OP_END: report();
          OP_NOTE: begin
            for (int k = 15; k >= 0; k--) if (data[8 * k +: 8] != 8'h0) text = $sformatf("%s%c", text, data[8 * k +: 8]);
            if (arg[0]) begin
              note(text);
              text = "";
            end
          end
          OP_WRITE: command_write(arg[12:0], data[31:0]);
          OP_READ: command_read(arg[12:0], data[63:0]);
          OP_READ_EITHER: command_read_either(arg[11:0], data[95:0]);
          OP_TASK: begin
            for (int n = 0; n < (arg == 0 ? 1 : int'(arg)); n++) task_q.push_back(data);
          end
          OP_OBS: begin
            obs_q.push_back(data[63:0]);
            obs_with_goal_q.push_back(arg[0]);
          end
          OP_QUERY: begin
            query_length_q.push_back(int'(data[10:0]));
            query_limit_q.push_back(int'(data[47:32]));
          end
          OP_PATH: path_q.push_back(data);
          OP_WAIT_DONE: begin
            wait_core(0, int'(arg), done_waited + 1);
            done_waited = done_rises;
          end
          OP_WAIT_TASKS: wait_queue_empty(1'b0, int'(arg));
          OP_WAIT_OBS: wait_queue_empty(1'b1, int'(arg));
          OP_WAIT_BEATS: wait_core(1, int'(data[31:0]), int'(arg));
          OP_WAIT_BEGIN: wait_core(2, int'(data[31:0]), int'(arg));
          OP_CYCLES: repeat (int'(arg)) @(posedge clk_core);
          OP_PATH_READY: begin
            ready_mode = int'(arg);
            ready_low = int'(data[15:0]);
            ready_high = int'(data[31:16]);
            ready_count = 0;
          end
          OP_GAPS: begin
            case (arg)
              0: task_gap = int'(data[15:0]);
              1: obs_gap = int'(data[15:0]);
              default: reg_gap = int'(data[15:0]);
            endcase
          end
          OP_RESET: request_reset(int'(arg), longint'(data[31:0]), 0, 1'b0);
          OP_ARM_RESET: request_reset(int'(arg), longint'(data[31:0]), longint'(data[63:32]), 1'b1);
          OP_QUIET: quiet(arg[3:0], int'(data[31:0]));
          OP_LIMIT: begin
            limit_lower[arg[2:0]] = data[15:0];
            limit_upper[arg[2:0]] = data[31:16];
          end
          OP_MEASURE: measuring = arg[0];
          OP_FIGURE: begin
            figure = pairs_sum > 0 ? (1024 * busy_sum) / pairs_sum : 0;
            note($sformatf("validate_cycles: %0d busy cycles over %0d queries, %0d pairs", busy_sum,
                           measured_queries, pairs_sum));
            $display("FIGURE validate_cycles %0d", figure);
            access(1'b0, ADDR_CONFIG, 32'h0);
            $display("FIGURE collision_lanes %0d", access_rdata[2:0]);
            if (arg != 0 && figure > longint'(arg))
              fail($sformatf("validate_cycles %0d above the bound of %0d", figure, arg));
          end
          OP_HELD_RESET: held_reset(arg[0]);
          OP_RANDOM: begin
            if (armed) fail("random stimulus is only allowed before the first reset");
            random_until = cycle + longint'(arg);
            while (cycle < random_until) @(posedge clk_core);
          end
          default: fail($sformatf("unknown command %02h at stream line %0d", op, pc));
        endcase
      end
      report();
    end
  end

endmodule
