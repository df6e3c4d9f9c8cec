// Testbench that starts every flop unknown and checks the control outputs once both resets end.
`timescale 1ps/1ps
module xprop_tb;

    parameter integer CORE_PERIOD = 938;
    parameter integer REG_PERIOD = 4000;
    parameter integer REG_PHASE = 300;          // clk_reg rises first at REG_PHASE + REG_PERIOD / 2
    parameter integer CORE_RESET_PS = 15008;    // max(16 core cycles, 3 port cycles)
    parameter integer REG_RESET_PS = 12000;     // 3 port cycles
    parameter integer MIN_CORE_CYCLES = 400;    // checked core edges after both resets
    parameter integer MAX_CORE_CYCLES = 20000;

    localparam integer TIMEOUT = 2000;
    localparam integer MAX_SHOWN = 10;

    // CLOCKS AND RESETS
    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;

    initial begin
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        #(REG_PHASE);
        forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
    end

    initial begin
        #(CORE_RESET_PS) rst_core_n = 1'b1;
    end

    initial begin
        #(REG_RESET_PS) rst_reg_n = 1'b1;
    end

    // DUT
    reg          task_valid = 1'b0;
    reg  [127:0] task_data = 128'd0;
    reg          obs_valid = 1'b0;
    reg  [63:0]  obs_data = 64'd0;
    reg          path_ready = 1'b1;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         task_ready;
    wire         obs_ready;
    wire         path_valid;
    wire [127:0] path_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         done_irq;
    wire [7:0]   scan_out;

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
        .scan_enable (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // OUTPUT CHECKS
    // The checks start when the later reset ends, and run at every rising edge of either clock.
    reg     checking = 1'b0;
    integer unknown = 0;
    integer core_edges = 0;
    integer reg_edges = 0;

    initial begin
        #((CORE_RESET_PS > REG_RESET_PS ? CORE_RESET_PS : REG_RESET_PS) + 1) checking = 1'b1;
    end

    task check_outputs;
        input [63:0] clock_name;
        begin
            if ((^{task_ready, obs_ready, path_valid, reg_ack, done_irq}) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= MAX_SHOWN) begin
                    $display("%0t ps %0s edge: task_ready=%b obs_ready=%b path_valid=%b reg_ack=%b done_irq=%b",
                             $time, clock_name, task_ready, obs_ready, path_valid, reg_ack, done_irq);
                end
            end
        end
    endtask

    always @(posedge clk_core) begin
        if (checking) begin
            core_edges = core_edges + 1;
            check_outputs("clk_core");
        end
    end

    always @(posedge clk_reg) begin
        if (checking) begin
            reg_edges = reg_edges + 1;
            check_outputs("clk_reg");
        end
    end

    // REGISTER PORT
    integer stimulus_errors = 0;

    task reg_access;
        input         write;
        input  [11:0] address;
        input  [31:0] wdata;
        output [31:0] rdata;
        integer waited;
        begin
            @(posedge clk_reg);
            reg_write <= write;
            reg_addr <= address;
            reg_wdata <= wdata;
            reg_req <= 1'b1;
            waited = 0;
            @(posedge clk_reg);
            while (reg_ack !== 1'b1 && waited < TIMEOUT) begin
                @(posedge clk_reg);
                waited = waited + 1;
            end
            rdata = reg_rdata;
            reg_req <= 1'b0;
            if (reg_ack !== 1'b1) begin
                stimulus_errors = stimulus_errors + 1;
                $display("%0t ps no acknowledge for address %h", $time, address);
            end
            waited = 0;
            while (reg_ack !== 1'b0 && waited < TIMEOUT) begin
                @(posedge clk_reg);
                waited = waited + 1;
            end
        end
    endtask

    // STREAM PORTS
    task send_task;
        input [127:0] beat;
        integer waited;
        begin
            @(posedge clk_core);
            task_valid <= 1'b1;
            task_data <= beat;
            waited = 0;
            @(posedge clk_core);
            while (task_ready !== 1'b1 && waited < TIMEOUT) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            task_valid <= 1'b0;
            if (task_ready !== 1'b1) begin
                stimulus_errors = stimulus_errors + 1;
                $display("%0t ps task beat not taken", $time);
            end
        end
    endtask

    task send_obstacle;
        input [63:0] beat;
        integer waited;
        begin
            @(posedge clk_core);
            obs_valid <= 1'b1;
            obs_data <= beat;
            waited = 0;
            @(posedge clk_core);
            while (obs_ready !== 1'b1 && waited < TIMEOUT) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            obs_valid <= 1'b0;
            if (obs_ready !== 1'b1) begin
                stimulus_errors = stimulus_errors + 1;
                $display("%0t ps obstacle beat not taken", $time);
            end
        end
    endtask

    integer path_beats = 0;

    always @(posedge clk_core) begin
        if (checking && path_valid === 1'b1 && path_ready === 1'b1) begin
            path_beats = path_beats + 1;
        end
    end

    // STIMULUS
    // One query, a short move of joint 0 among two far obstacles, with
    // register accesses before, during and after it.
    reg [31:0] rdata;
    reg [31:0] status;
    integer    cycles;

    task finish_run;
        begin
            $display("query outcome %0d, %0d path beats, STATUS %h", status[2:0], path_beats, status);
            $display("XPROP core_edges=%0d reg_edges=%0d unknown=%0d stimulus_errors=%0d",
                     core_edges, reg_edges, unknown, stimulus_errors);
            $finish;
        end
    endtask

    initial begin
        status = 32'd0;
        wait (checking);
        reg_access(1'b0, 12'h000, 32'd0, rdata);
        if (rdata !== 32'h43525254) begin
            stimulus_errors = stimulus_errors + 1;
            $display("ID read %h", rdata);
        end
        if (stimulus_errors) finish_run;
        reg_access(1'b1, 12'h004, 32'd1, rdata);
        send_obstacle({16'd200, 16'd0, 16'd0, 16'h5000});
        send_obstacle({16'd200, 16'd0, 16'h5000, 16'd0});
        if (stimulus_errors) finish_run;
        send_task(128'd0);
        send_task((128'd1 << 112) | 128'h0c00);
        if (stimulus_errors) finish_run;
        reg_access(1'b0, 12'h008, 32'd0, status);

        cycles = 0;
        while (done_irq !== 1'b1 && cycles < MAX_CORE_CYCLES) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        if (done_irq !== 1'b1) begin
            stimulus_errors = stimulus_errors + 1;
            $display("query did not end in %0d core cycles", MAX_CORE_CYCLES);
            finish_run;
        end
        reg_access(1'b0, 12'h008, 32'd0, status);
        reg_access(1'b1, 12'h00c, 32'd1, rdata);
        while (core_edges < MIN_CORE_CYCLES) @(posedge clk_core);
        repeat (20) @(posedge clk_core);
        finish_run;
    end

endmodule
