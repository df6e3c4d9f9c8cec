// Testbench for the path FIFO: order, flags and port outputs under random path_ready.
`timescale 1ps/1ps
module tb_rrt_path_out;

    parameter integer CYCLES = 200000;

    localparam integer PERIOD = 938;

    integer seed;
    integer errors;

    reg clk;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors = 0;
        clk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk = ~clk;
        end
    end

    // DUT
    reg          rst;
    reg          beat_valid;
    reg  [127:0] beat_data;
    wire         beat_space;
    wire         path_valid;
    reg          path_ready;
    wire [127:0] path_data;
    wire         empty;
    wire         beat_taken;

    rrt_path_out dut (
        .clk        (clk),
        .rst        (rst),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_space (beat_space),
        .path_valid (path_valid),
        .path_ready (path_ready),
        .path_data  (path_data),
        .empty      (empty),
        .beat_taken (beat_taken)
    );

    // SCOREBOARD
    reg  [127:0] queue [0:1023];
    integer      pushed;
    integer      popped;
    integer      held;
    reg          checking;
    integer      full_cycles;
    integer      stalled_cycles;

    always @(posedge clk) if (checking) begin
        held = pushed - popped;
        if (beat_space !== (held < 2) || empty !== (held == 0) || path_valid !== (held > 0)) begin
            $display("ERROR %0t: flags space %b empty %b valid %b with %0d held", $time, beat_space, empty, path_valid, held);
            errors = errors + 1;
        end
        if (beat_taken !== (path_valid & path_ready)) begin
            $display("ERROR %0t: beat_taken %b", $time, beat_taken);
            errors = errors + 1;
        end
        if (path_valid && path_data !== queue[popped % 1024]) begin
            $display("ERROR %0t: path beat %0d is %h, expected %h", $time, popped, path_data, queue[popped % 1024]);
            errors = errors + 1;
        end
        if (beat_valid && !beat_space) begin
            $display("ERROR %0t: bench pushed into a full FIFO", $time);
            errors = errors + 1;
        end
        if (held == 2) begin
            full_cycles = full_cycles + 1;
        end
        if (path_valid & ~path_ready) begin
            stalled_cycles = stalled_cycles + 1;
        end
        if (rst) begin
            popped = pushed;
        end else begin
            if (path_valid & path_ready) begin
                popped = popped + 1;
            end
            if (beat_valid) begin
                queue[pushed % 1024] = beat_data;
                pushed = pushed + 1;
            end
        end
    end

    // PORT OUTPUTS FROM FLOPS
    // path_ready toggles inside the cycle below, and path_valid and path_data
    // may only move at a rising clock edge.
    time last_edge;

    always @(posedge clk) begin
        last_edge = $time;
    end

    always @(path_valid or path_data) begin
        if (checking && $time != last_edge) begin
            $display("ERROR %0t: path outputs changed away from a clock edge", $time);
            errors = errors + 1;
        end
    end

    // STIMULUS
    integer cycle;
    integer push_bias;
    integer ready_bias;
    integer streak;

    initial begin
        pushed = 0;
        popped = 0;
        full_cycles = 0;
        stalled_cycles = 0;
        checking = 1'b0;
        rst = 1'b1;
        beat_valid = 1'b0;
        beat_data = 128'd0;
        path_ready = 1'b0;
        repeat (3) @(posedge clk);
        #2;
        rst = 1'b0;
        checking = 1'b1;

        // full rate: one beat a cycle in and out
        path_ready = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            beat_valid = 1'b1;
            beat_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            @(posedge clk);
            #2;
        end
        beat_valid = 1'b0;
        repeat (3) @(posedge clk);
        #2;
        if (popped != 200) begin
            $display("ERROR %0t: only %0d of 200 beats left at full rate", $time, popped);
            errors = errors + 1;
        end
        streak = 0;

        // random traffic with phases of different pressure
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            if (cycle % 500 == 0) begin
                push_bias = {$random(seed)} % 100;
                ready_bias = {$random(seed)} % 100;
            end
            rst = ({$random(seed)} % 3000 == 0);
            beat_valid = beat_space && ({$random(seed)} % 100 < push_bias);
            beat_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            path_ready = ({$random(seed)} % 100 < ready_bias);
            #(100 + {$random(seed)} % 300);
            path_ready = ~path_ready;
            #(10 + {$random(seed)} % 50);
            path_ready = ({$random(seed)} % 100 < ready_bias);
            @(posedge clk);
            #2;
        end
        $display("beats %0d, cycles with two held %0d, stalled cycles %0d", popped, full_cycles, stalled_cycles);
        if (full_cycles < 1000 || stalled_cycles < 1000) begin
            $display("ERROR: too few cases exercised");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("TEST PASSED");
        end else begin
            $display("TEST FAILED with %0d errors", errors);
        end
        $finish;
    end

endmodule
