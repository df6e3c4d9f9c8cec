// Testbench for the obstacle port: ready timing, list order, clear and the 129th beat.
`timescale 1ps/1ps
module tb_rrt_obs_in;

    parameter integer BUSY_LAG = 1;     // cycles from goal_taken to busy, 1 or 2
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
    reg         rst;
    reg         obs_valid;
    wire        obs_ready;
    reg  [63:0] obs_data;
    reg         busy;
    reg         goal_taken;
    reg         clear;
    wire [7:0]  obs_count;
    wire        wr_en;
    wire [6:0]  wr_addr;
    wire [63:0] wr_data;

    rrt_obs_in dut (
        .clk        (clk),
        .rst        (rst),
        .obs_valid  (obs_valid),
        .obs_ready  (obs_ready),
        .obs_data   (obs_data),
        .busy       (busy),
        .goal_taken (goal_taken),
        .clear      (clear),
        .obs_count  (obs_count),
        .wr_en      (wr_en),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data)
    );

    // REFERENCE MODEL
    // The model list is compared with a copy of the obstacle macro written
    // through wr_en, so order, addresses and data are all checked.
    reg  [63:0] list [0:127];
    reg  [63:0] macro [0:127];
    integer     count;
    reg         ready_next;
    reg         expect_write;
    reg  [6:0]  expect_addr;
    reg  [63:0] expect_data;
    reg         starting;
    reg         starting_before;
    reg         transfer;
    reg         checking;
    integer     index;
    integer     taken;
    integer     full_cycles;
    integer     full_waits;
    integer     clear_with_beat;
    integer     beat_with_goal;
    integer     cycle;

    always @(posedge clk) if (checking) begin
        transfer = obs_valid & obs_ready;

        if (obs_ready !== ready_next) begin
            $display("ERROR %0t: obs_ready %b, expected %b", $time, obs_ready, ready_next);
            errors = errors + 1;
        end
        if (obs_ready & (busy | (obs_count == 8'd128))) begin
            $display("ERROR %0t: obs_ready high while busy or full", $time);
            errors = errors + 1;
        end
        if (wr_en !== expect_write || (expect_write && (wr_addr !== expect_addr || wr_data !== expect_data))) begin
            $display("ERROR %0t: macro write %b %h %h, expected %b %h %h", $time, wr_en, wr_addr, wr_data, expect_write, expect_addr, expect_data);
            errors = errors + 1;
        end
        if (wr_en) begin
            macro[wr_addr] = wr_data;
        end
        if (obs_count !== count) begin
            $display("ERROR %0t: obs_count %0d, expected %0d", $time, obs_count, count);
            errors = errors + 1;
        end
        for (index = 0; index < count; index = index + 1) begin
            if (macro[index] !== list[index]) begin
                $display("ERROR %0t: obstacle %0d is %h, expected %h", $time, index, macro[index], list[index]);
                errors = errors + 1;
            end
        end

        if (count == 128) begin
            full_cycles = full_cycles + 1;
            if (obs_valid) begin
                full_waits = full_waits + 1;
            end
        end
        if (clear & transfer) begin
            clear_with_beat = clear_with_beat + 1;
        end
        if (goal_taken & transfer) begin
            beat_with_goal = beat_with_goal + 1;
        end

        expect_write = 1'b0;
        if (rst) begin
            count = 0;
        end else begin
            if (clear) begin
                count = 0;
            end
            if (transfer) begin
                list[count] = obs_data;
                expect_write = 1'b1;
                expect_addr = count;
                expect_data = obs_data;
                count = count + 1;
                taken = taken + 1;
            end
        end
        ready_next = ~rst & ~busy & ~goal_taken & ~starting & (count < 128);
        starting = goal_taken & ~rst;
    end

    // QUERY MODEL
    // busy rises BUSY_LAG cycles after goal_taken and lasts a random time.
    integer busy_left;
    integer lag_left;

    always @(posedge clk) begin
        #1;
        if (rst) begin
            busy = 1'b0;
            lag_left = 0;
        end else begin
            if (busy) begin
                busy_left = busy_left - 1;
                if (busy_left == 0) begin
                    busy = 1'b0;
                end
            end
            if (lag_left > 0) begin
                lag_left = lag_left - 1;
                if (lag_left == 0) begin
                    busy = 1'b1;
                    busy_left = 1 + {$random(seed)} % 40;
                end
            end
            if (goal_taken) begin
                lag_left = BUSY_LAG - 1;
                if (lag_left == 0) begin
                    busy = 1'b1;
                    busy_left = 1 + {$random(seed)} % 40;
                end
            end
        end
    end

    // STIMULUS
    integer mode;

    task step;
        begin
            @(posedge clk);
            #2;
            goal_taken = 1'b0;
            clear = 1'b0;
            if (transfer) begin
                obs_valid = 1'b0;
            end
        end
    endtask

    task offer;
        begin
            obs_valid = 1'b1;
            obs_data = {$random(seed), $random(seed)};
        end
    endtask

    initial begin
        count = 0;
        ready_next = 1'b0;
        expect_write = 1'b0;
        starting = 1'b0;
        taken = 0;
        full_cycles = 0;
        full_waits = 0;
        clear_with_beat = 0;
        beat_with_goal = 0;
        checking = 1'b0;
        rst = 1'b1;
        obs_valid = 1'b0;
        obs_data = 64'd0;
        goal_taken = 1'b0;
        clear = 1'b0;
        repeat (3) @(posedge clk);
        #2;
        checking = 1'b1;
        rst = 1'b0;
        step;

        // fill to 128 with a beat offered every cycle, then hold the 129th
        while (count < 128) begin
            offer;
            step;
        end
        offer;
        repeat (50) begin
            @(posedge clk);
            #2;
        end
        if (obs_count !== 8'd128 || obs_ready !== 1'b0) begin
            $display("ERROR %0t: the 129th beat was not held off", $time);
            errors = errors + 1;
        end

        // a clear lets the waiting beat in as entry 0
        clear = 1'b1;
        step;
        step;
        step;
        if (obs_count !== 8'd1 || list[0] !== macro[0]) begin
            $display("ERROR %0t: the waiting beat did not become entry 0", $time);
            errors = errors + 1;
        end

        // a clear and a beat in one cycle
        offer;
        step;
        offer;
        step;
        while (!obs_ready) begin
            step;
        end
        offer;
        clear = 1'b1;
        step;
        step;
        if (obs_count !== 8'd1) begin
            $display("ERROR %0t: clear with a beat left %0d obstacles", $time, obs_count);
            errors = errors + 1;
        end

        // a beat in the goal beat's cycle is taken, none after it
        while (!obs_ready) begin
            step;
        end
        offer;
        goal_taken = 1'b1;
        step;
        offer;
        step;
        step;

        // random traffic
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            mode = {$random(seed)} % 1000;
            if (mode < 2) begin
                rst = 1'b1;
            end else if (rst && mode < 500) begin
                rst = 1'b0;
            end
            if (!obs_valid && {$random(seed)} % 3 != 0) begin
                offer;
            end
            if (!busy && {$random(seed)} % 150 == 0) begin
                goal_taken = 1'b1;
            end
            if ({$random(seed)} % 200 == 0) begin
                clear = 1'b1;
            end
            step;
        end
        $display("obstacles taken %0d, cycles full %0d (beat waiting %0d), clear with beat %0d, beat with goal %0d",
                 taken, full_cycles, full_waits, clear_with_beat, beat_with_goal);
        if (full_waits < 100 || clear_with_beat < 10 || beat_with_goal < 10) begin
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
