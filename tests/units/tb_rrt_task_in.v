// Testbench for the task port: ready timing, pairing and the drop rule.
`timescale 1ps/1ps
module tb_rrt_task_in;

    parameter integer BUSY_LAG = 1;     // cycles from query_start to busy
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
    reg          task_valid;
    wire         task_ready;
    reg  [127:0] task_data;
    reg          run_enable;
    reg          busy;
    reg          done;
    wire         query_start;
    wire         goal_taken;
    wire [111:0] start_cfg;
    wire [111:0] goal_cfg;
    wire         dropped;

    rrt_task_in dut (
        .clk         (clk),
        .rst         (rst),
        .task_valid  (task_valid),
        .task_ready  (task_ready),
        .task_data   (task_data),
        .run_enable  (run_enable),
        .busy        (busy),
        .done        (done),
        .query_start (query_start),
        .goal_taken  (goal_taken),
        .start_cfg   (start_cfg),
        .goal_cfg    (goal_cfg),
        .dropped     (dropped)
    );

    // REFERENCE STATE
    reg         held;
    reg [111:0] held_cfg;
    reg         expect_start;
    reg         expect_drop;
    reg [111:0] expect_start_cfg;
    reg [111:0] expect_goal_cfg;
    reg         ready_next;
    reg         query_cfg_valid;
    reg [111:0] query_start_cfg;
    reg [111:0] query_goal_cfg;
    reg         transfer;
    reg         checking;
    integer     queries;
    integer     drops;
    integer     starts;
    integer     replaced;
    integer     cycle;

    // SEQUENCER MODEL
    integer busy_left;
    integer lag_left;
    integer done_left;
    reg     query_end;

    // One check per rising edge, on the values the DUT saw at that edge.
    always @(posedge clk) if (checking) begin
        transfer = task_valid & task_ready;

        if (task_ready !== ready_next) begin
            $display("ERROR %0t: task_ready %b, expected %b", $time, task_ready, ready_next);
            errors = errors + 1;
        end
        if (task_ready & (busy | done | query_start)) begin
            $display("ERROR %0t: task_ready high during a query or with DONE set", $time);
            errors = errors + 1;
        end
        if (query_start !== expect_start || dropped !== expect_drop) begin
            $display("ERROR %0t: query_start %b dropped %b, expected %b %b", $time, query_start, dropped, expect_start, expect_drop);
            errors = errors + 1;
        end
        if (expect_start && (start_cfg !== expect_start_cfg || goal_cfg !== expect_goal_cfg)) begin
            $display("ERROR %0t: query configurations differ", $time);
            errors = errors + 1;
        end
        if (query_cfg_valid && !expect_start && (start_cfg !== query_start_cfg || goal_cfg !== query_goal_cfg)) begin
            $display("ERROR %0t: configurations changed during a query", $time);
            errors = errors + 1;
        end
        if (~rst && goal_taken !== (transfer & task_data[112] & held)) begin
            $display("ERROR %0t: goal_taken %b", $time, goal_taken);
            errors = errors + 1;
        end

        if (expect_start) begin
            query_cfg_valid = 1'b1;
            query_start_cfg = expect_start_cfg;
            query_goal_cfg = expect_goal_cfg;
        end

        ready_next = ~rst & run_enable & ~busy & ~done & ~goal_taken & ~query_start;
        expect_start = 1'b0;
        expect_drop = 1'b0;
        if (rst) begin
            held = 1'b0;
            query_cfg_valid = 1'b0;
        end else if (transfer & ~task_data[112]) begin
            if (held) begin
                replaced = replaced + 1;
            end
            held = 1'b1;
            held_cfg = task_data[111:0];
            starts = starts + 1;
        end else if (transfer & task_data[112]) begin
            if (held) begin
                expect_start = 1'b1;
                expect_start_cfg = held_cfg;
                expect_goal_cfg = task_data[111:0];
                held = 1'b0;
                queries = queries + 1;
            end else begin
                expect_drop = 1'b1;
                drops = drops + 1;
            end
        end
    end

    // SEQUENCER AND SOFTWARE MODEL
    // busy rises BUSY_LAG cycles after query_start and falls the cycle after
    // query_end, when DONE rises. Software clears DONE after a while.
    always @(posedge clk) begin
        #1;
        if (rst) begin
            busy = 1'b0;
            done = 1'b0;
            busy_left = 0;
            lag_left = -1;
            done_left = 0;
            query_end = 1'b0;
        end else begin
            if (query_end) begin
                query_end = 1'b0;
                busy = 1'b0;
                done = 1'b1;
                done_left = {$random(seed)} % 12;
            end else if (busy) begin
                busy_left = busy_left - 1;
                if (busy_left == 0) begin
                    query_end = 1'b1;
                end
            end else if (done) begin
                if (done_left == 0) begin
                    done = 1'b0;
                end else begin
                    done_left = done_left - 1;
                end
            end
            if (lag_left == 0) begin
                busy = 1'b1;
                busy_left = 1 + {$random(seed)} % 20;
                lag_left = -1;
            end else if (lag_left > 0) begin
                lag_left = lag_left - 1;
            end
            if (query_start) begin
                if (BUSY_LAG == 0) begin
                    busy = 1'b1;
                    busy_left = 1 + {$random(seed)} % 20;
                end else begin
                    lag_left = BUSY_LAG - 1;
                end
            end
        end
    end

    // STIMULUS
    integer mode;

    initial begin
        held = 1'b0;
        expect_start = 1'b0;
        expect_drop = 1'b0;
        ready_next = 1'b0;
        query_cfg_valid = 1'b0;
        queries = 0;
        drops = 0;
        starts = 0;
        replaced = 0;
        rst = 1'b1;
        task_valid = 1'b0;
        task_data = 128'd0;
        run_enable = 1'b0;
        checking = 1'b0;
        repeat (3) @(posedge clk);
        #2;
        checking = 1'b1;
        rst = 1'b0;
        run_enable = 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #2;
            mode = {$random(seed)} % 1000;
            if (mode < 3) begin
                rst = 1'b1;
            end else if (rst && mode < 500) begin
                rst = 1'b0;
            end
            if (mode >= 990) begin
                run_enable = ~run_enable;
            end
            if ((task_valid & task_ready) | ({$random(seed)} % 4 == 0)) begin
                task_valid = ({$random(seed)} % 3 != 0);
                task_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
                task_data[112] = ({$random(seed)} % 5 < 2);
            end
        end
        $display("queries %0d, starts %0d, starts replaced %0d, goals dropped %0d", queries, starts, replaced, drops);
        if (queries < 100 || drops < 100 || replaced < 100) begin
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
