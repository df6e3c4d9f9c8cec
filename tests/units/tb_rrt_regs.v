// Testbench for the register bank against the register map.
`timescale 1ps/1ps
module tb_rrt_regs;

    parameter integer LANES = 1;
    localparam integer PERIOD = 938;

    integer seed;
    integer errors;
    integer checks;

    reg clk;
    reg rst;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors = 0;
        checks = 0;
        clk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk = ~clk;
        end
    end

    // DUT
    reg         acc_valid;
    reg         acc_write;
    reg  [11:0] acc_addr;
    reg  [31:0] acc_wdata;
    wire [31:0] acc_rdata;
    reg         goal_taken;
    reg         busy;
    reg         query_end;
    reg  [2:0]  outcome;
    reg  [10:0] path_length;
    reg  [16:0] iterations;
    reg  [9:0]  nodes_start;
    reg  [9:0]  nodes_goal;
    reg  [31:0] pairs;
    reg         dropped;
    reg  [7:0]  obs_count;
    wire        run_enable;
    wire        done_irq;
    wire        done;
    wire        obs_clear;
    wire [15:0] step_size;
    wire [7:0]  goal_bias;
    wire [15:0] iter_limit;
    wire [63:0] seed_value;
    wire [111:0] limit_lower;
    wire [111:0] limit_upper;
    wire [111:0] joint_a;
    wire [111:0] joint_d;
    wire [111:0] joint_cos;
    wire [111:0] joint_sin;
    wire [255:0] sphere_ox;
    wire [255:0] sphere_oy;
    wire [255:0] sphere_oz;
    wire [255:0] sphere_r;

    rrt_regs #(
        .LANES (LANES)
    ) dut (
        .clk         (clk),
        .rst         (rst),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_addr    (acc_addr),
        .acc_wdata   (acc_wdata),
        .acc_rdata   (acc_rdata),
        .goal_taken  (goal_taken),
        .busy        (busy),
        .query_end   (query_end),
        .outcome     (outcome),
        .path_length (path_length),
        .iterations  (iterations),
        .nodes_start (nodes_start),
        .nodes_goal  (nodes_goal),
        .pairs       (pairs),
        .dropped     (dropped),
        .obs_count   (obs_count),
        .run_enable  (run_enable),
        .done_irq    (done_irq),
        .done        (done),
        .obs_clear   (obs_clear),
        .step_size   (step_size),
        .goal_bias   (goal_bias),
        .iter_limit  (iter_limit),
        .seed        (seed_value),
        .limit_lower (limit_lower),
        .limit_upper (limit_upper),
        .joint_a     (joint_a),
        .joint_d     (joint_d),
        .joint_cos   (joint_cos),
        .joint_sin   (joint_sin),
        .sphere_ox   (sphere_ox),
        .sphere_oy   (sphere_oy),
        .sphere_oz   (sphere_oz),
        .sphere_r    (sphere_r),
        .scan_enable (1'b0)
    );

    // REGISTER MAP MODEL
    // kind: 0 unlisted, 1 RW guarded, 2 RW, 3 RO, 4 W1C, 5 WO guarded
    integer    kind [0:1023];
    reg [31:0] mask [0:1023];
    reg [31:0] reset_value [0:1023];
    reg [31:0] model [0:1023];
    integer    word;
    integer    index;

    initial begin
        for (word = 0; word < 1024; word = word + 1) begin
            kind[word] = 0;
            mask[word] = 32'd0;
            reset_value[word] = 32'd0;
        end
        kind[0] = 3;
        kind[1] = 2;
        mask[1] = 32'h1;
        kind[2] = 3;
        kind[3] = 4;
        kind[4] = 5;
        kind[5] = 3;
        kind[6] = 1;
        mask[6] = 32'hFFFF;
        reset_value[6] = 32'h0400;
        kind[7] = 1;
        mask[7] = 32'hFF;
        kind[8] = 1;
        mask[8] = 32'hFFFF;
        reset_value[8] = 32'h0400;
        kind[9] = 1;
        mask[9] = 32'hFFFFFFFF;
        reset_value[9] = 32'h1;
        kind[10] = 1;
        mask[10] = 32'hFFFFFFFF;
        kind[11] = 3;
        for (word = 12; word < 16; word = word + 1) begin
            kind[word] = 3;
        end
        for (index = 0; index < 7; index = index + 1) begin
            kind[64 + index] = 1;
            mask[64 + index] = 32'hFFFFFFFF;
            reset_value[64 + index] = 32'h7FFF8000;
            kind[128 + 2 * index] = 1;
            mask[128 + 2 * index] = 32'hFFFFFFFF;
            kind[129 + 2 * index] = 1;
            mask[129 + 2 * index] = 32'hFFFFFFFF;
            reset_value[129 + 2 * index] = 32'h00004000;
        end
        for (index = 0; index < 32; index = index + 1) begin
            kind[192 + index] = 1;
            mask[192 + index] = 32'hFFFFFFFF;
        end
    end

    reg        model_run;
    reg        model_done;
    reg        model_rejected;
    reg [15:0] model_dropped;
    reg        model_starting;

    task model_reset;
        begin
            for (word = 0; word < 1024; word = word + 1) begin
                model[word] = reset_value[word];
            end
            model_run = 1'b0;
            model_done = 1'b0;
            model_rejected = 1'b0;
            model_dropped = 16'd0;
            model_starting = 1'b0;
        end
    endtask

    function [31:0] expected_read;
        input integer w;
        begin
            case (w)
                0: expected_read = 32'h43525254;
                1: expected_read = {31'd0, model_run};
                2: expected_read = {5'd0, path_length, 9'd0, model_rejected, model_done, busy | model_starting, 1'b0, outcome};
                5: expected_read = {24'd0, obs_count};
                11: expected_read = LANES;
                12: expected_read = {15'd0, iterations};
                13: expected_read = {6'd0, nodes_goal, 6'd0, nodes_start};
                14: expected_read = pairs;
                15: expected_read = {16'd0, model_dropped};
                default: expected_read = (kind[w] == 1 || kind[w] == 2) ? model[w] : 32'd0;
            endcase
        end
    endfunction

    // ACCESSES
    // The bench drives inputs just after a rising edge and samples before it.
    reg [31:0] read_data;

    task idle;
        input integer cycles;
        integer count;
        begin
            for (count = 0; count < cycles; count = count + 1) begin
                @(posedge clk);
                #1;
                acc_valid = 1'b0;
                dropped = 1'b0;
                query_end = 1'b0;
                goal_taken = 1'b0;
            end
        end
    endtask

    task access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        begin
            acc_valid = 1'b1;
            acc_write = write;
            acc_addr = address;
            acc_wdata = data;
            @(posedge clk);
            #1;
            acc_valid = 1'b0;
            acc_addr = $random(seed);
            acc_wdata = $random(seed);
            goal_taken = 1'b0;
            query_end = 1'b0;
            read_data = acc_rdata;
        end
    endtask

    task model_write;
        input integer w;
        input [31:0] data;
        begin
            if (kind[w] == 1 || kind[w] == 5) begin
                if (busy | model_starting) begin
                    model_rejected = 1'b1;
                end else if (kind[w] == 1) begin
                    model[w] = data & mask[w];
                end
            end else if (kind[w] == 2) begin
                model_run = data[0];
            end else if (kind[w] == 4) begin
                if (data[0]) begin
                    model_done = 1'b0;
                end
                if (data[1]) begin
                    model_rejected = 1'b0;
                end
            end
        end
    endtask

    task write_word;
        input integer w;
        input [31:0] data;
        begin
            model_write(w, data);
            access(1'b1, {w[9:0], 2'd0} | ($random(seed) & 3), data);
            model_starting = 1'b0;
            if (read_data !== 32'd0) begin
                $display("ERROR %0t: write to %h returned %h", $time, w * 4, read_data);
                errors = errors + 1;
            end
        end
    endtask

    task check_word;
        input integer w;
        reg [31:0] expected;
        begin
            expected = expected_read(w);
            access(1'b0, {w[9:0], 2'd0} | ($random(seed) & 3), $random(seed));
            model_starting = 1'b0;
            checks = checks + 1;
            if (read_data !== expected) begin
                $display("ERROR %0t: read of %h gave %h, expected %h", $time, w * 4, read_data, expected);
                errors = errors + 1;
            end
        end
    endtask

    task check_all;
        begin
            for (word = 0; word < 1024; word = word + 1) begin
                check_word(word);
            end
        end
    endtask

    // OUTPUT BUSES
    task check_outputs;
        reg [31:0] expected_word;
        begin
            checks = checks + 1;
            if (step_size !== model[6][15:0] || goal_bias !== model[7][7:0] || iter_limit !== model[8][15:0]
                || seed_value !== {model[10], model[9]} || run_enable !== model_run || done_irq !== model_done
                || done !== model_done) begin
                $display("ERROR %0t: scalar outputs differ from the registers", $time);
                errors = errors + 1;
            end
            for (index = 0; index < 7; index = index + 1) begin
                expected_word = model[64 + index];
                if (limit_lower[16 * index +: 16] !== expected_word[15:0] || limit_upper[16 * index +: 16] !== expected_word[31:16]) begin
                    $display("ERROR %0t: limit %0d outputs differ", $time, index);
                    errors = errors + 1;
                end
                expected_word = model[128 + 2 * index];
                if (joint_a[16 * index +: 16] !== expected_word[15:0] || joint_d[16 * index +: 16] !== expected_word[31:16]) begin
                    $display("ERROR %0t: joint %0d offset outputs differ", $time, index);
                    errors = errors + 1;
                end
                expected_word = model[129 + 2 * index];
                if (joint_cos[16 * index +: 16] !== expected_word[15:0] || joint_sin[16 * index +: 16] !== expected_word[31:16]) begin
                    $display("ERROR %0t: joint %0d twist outputs differ", $time, index);
                    errors = errors + 1;
                end
            end
            for (index = 0; index < 16; index = index + 1) begin
                expected_word = model[192 + 2 * index];
                if (sphere_ox[16 * index +: 16] !== expected_word[15:0] || sphere_oy[16 * index +: 16] !== expected_word[31:16]) begin
                    $display("ERROR %0t: sphere %0d xy outputs differ", $time, index);
                    errors = errors + 1;
                end
                expected_word = model[193 + 2 * index];
                if (sphere_oz[16 * index +: 16] !== expected_word[15:0] || sphere_r[16 * index +: 16] !== expected_word[31:16]) begin
                    $display("ERROR %0t: sphere %0d zr outputs differ", $time, index);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task randomize_status;
        begin
            outcome = $random(seed);
            path_length = $random(seed);
            iterations = $random(seed);
            nodes_start = $random(seed);
            nodes_goal = $random(seed);
            pairs = $random(seed);
            obs_count = $random(seed);
        end
    endtask

    task core_reset;
        begin
            rst = 1'b1;
            idle(2);
            rst = 1'b0;
            model_reset;
        end
    endtask

    // obs_clear must pulse exactly in the cycle after an accepted OBS_CLEAR write.
    integer clear_pulses;
    integer clear_expected;
    reg     clear_due;
    reg     model_starting_at_edge;

    initial begin
        clear_pulses = 0;
        clear_expected = 0;
        clear_due = 1'b0;
    end

    always @(posedge clk) begin
        if (obs_clear) begin
            clear_pulses = clear_pulses + 1;
        end
        if (obs_clear !== clear_due && rst === 1'b0) begin
            $display("ERROR %0t: obs_clear is %b, expected %b", $time, obs_clear, clear_due);
            errors = errors + 1;
        end
        clear_due = acc_valid & acc_write & (acc_addr[11:2] == 10'd4) & ~busy & ~model_starting_at_edge;
    end

    always @(posedge clk) begin
        model_starting_at_edge <= goal_taken;
    end

    // SEQUENCE
    integer step;
    reg [31:0] value;
    reg [31:0] held;

    initial begin
        rst = 1'b1;
        acc_valid = 1'b0;
        acc_write = 1'b0;
        acc_addr = 12'd0;
        acc_wdata = 32'd0;
        goal_taken = 1'b0;
        busy = 1'b0;
        query_end = 1'b0;
        dropped = 1'b0;
        randomize_status;
        model_reset;
        idle(3);
        rst = 1'b0;
        idle(1);

        // reset values and unlisted addresses
        check_all;
        check_outputs;

        // read-back of every writable register
        for (word = 0; word < 1024; word = word + 1) begin
            if (kind[word] == 1 || kind[word] == 2) begin
                write_word(word, $random(seed));
            end
        end
        idle(1);
        check_outputs;
        randomize_status;
        check_all;

        // writes to read-only and unlisted addresses change nothing
        for (word = 0; word < 1024; word = word + 1) begin
            if (kind[word] == 0 || kind[word] == 3) begin
                write_word(word, 32'hFFFFFFFF);
            end
        end
        check_all;
        check_outputs;

        // read data is held until the next access
        check_word(6);
        held = read_data;
        idle(5);
        checks = checks + 1;
        if (acc_rdata !== held) begin
            $display("ERROR %0t: acc_rdata not held", $time);
            errors = errors + 1;
        end

        // guarded writes during a query
        busy = 1'b1;
        for (word = 0; word < 1024; word = word + 1) begin
            if (kind[word] == 1 || kind[word] == 5) begin
                write_word(word, $random(seed));
            end
        end
        check_all;
        check_outputs;
        write_word(1, 32'h1);
        check_word(1);
        write_word(3, 32'h1);
        check_word(2);
        write_word(3, 32'h2);
        check_word(2);
        busy = 1'b0;
        check_word(2);

        // a write in the goal beat cycle lands, the next cycle is guarded
        goal_taken = 1'b1;
        write_word(6, 32'h0000ABCD);
        check_word(6);
        check_word(2);
        goal_taken = 1'b1;
        idle(1);
        model_starting = 1'b1;
        model_write(7, 32'h55);
        access(1'b1, 12'h01C, 32'h55);
        model_starting = 1'b0;
        check_word(7);
        check_word(2);
        write_word(3, 32'h2);
        check_word(2);

        // STATUS.BUSY is set from the cycle after the goal beat
        goal_taken = 1'b1;
        idle(1);
        model_starting = 1'b1;
        check_word(2);
        check_word(2);

        // OBS_CLEAR pulses
        write_word(4, 32'h0);
        idle(2);
        busy = 1'b1;
        write_word(4, 32'h0);
        idle(2);
        busy = 1'b0;
        write_word(3, 32'h2);
        clear_expected = 1;

        // DONE and its clear
        query_end = 1'b1;
        idle(1);
        model_done = 1'b1;
        check_word(2);
        check_outputs;
        write_word(3, 32'h0);
        check_word(2);
        write_word(3, 32'h1);
        check_word(2);
        check_outputs;
        query_end = 1'b1;
        idle(1);
        model_done = 1'b1;
        query_end = 1'b1;
        write_word(3, 32'h1);
        model_done = 1'b1;
        check_word(2);
        write_word(3, 32'h1);
        check_word(2);

        // STATUS.BUSY follows busy
        busy = 1'b1;
        check_word(2);
        busy = 1'b0;
        check_word(2);

        // DROPPED_BEATS counts and saturates
        for (step = 0; step < 1000; step = step + 1) begin
            dropped = 1'b1;
            @(posedge clk);
            #1;
            model_dropped = model_dropped + 1;
            dropped = $random(seed);
            if (dropped) begin
                @(posedge clk);
                #1;
                model_dropped = model_dropped + 1;
            end
            dropped = 1'b0;
        end
        check_word(15);
        dropped = 1'b1;
        for (step = 0; step < 65000; step = step + 1) begin
            @(posedge clk);
        end
        #1;
        dropped = 1'b0;
        model_dropped = 16'hFFFF;
        check_word(15);

        // a core reset in the middle returns every register
        for (word = 0; word < 1024; word = word + 1) begin
            if (kind[word] == 1 || kind[word] == 2) begin
                write_word(word, $random(seed));
            end
        end
        query_end = 1'b1;
        idle(1);
        model_done = 1'b1;
        busy = 1'b1;
        write_word(6, 32'h1234);
        busy = 1'b0;
        core_reset;
        check_all;
        check_outputs;

        // random traffic
        for (step = 0; step < 20000; step = step + 1) begin
            busy = ({$random(seed)} % 4 == 0);
            word = {$random(seed)} % 256;
            if ({$random(seed)} % 8 == 0) begin
                word = {$random(seed)} % 1024;
            end
            if ({$random(seed)} % 2) begin
                write_word(word, $random(seed));
            end else begin
                check_word(word);
            end
            if ({$random(seed)} % 64 == 0) begin
                query_end = 1'b1;
                idle(1);
                model_done = 1'b1;
            end
        end
        busy = 1'b0;
        idle(1);
        check_all;
        check_outputs;

        if (clear_pulses < 1) begin
            $display("ERROR: no obs_clear pulse seen");
            errors = errors + 1;
        end
        $display("checks %0d, obs_clear pulses %0d", checks, clear_pulses);
        if (errors == 0) begin
            $display("TEST PASSED");
        end else begin
            $display("TEST FAILED with %0d errors", errors);
        end
        $finish;
    end

endmodule
