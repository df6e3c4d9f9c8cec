// Testbench that shifts random bits through every scan chain at the shift period.
`timescale 1ps/1ps
module scan_tb;

    parameter integer CYCLES = 2000;
    parameter integer PERIOD = 5000;

    // CLOCKS
    // Both clocks run in phase at the shift period, as the shift SDC has them.
    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;

    always begin
        #(PERIOD / 2);
        clk_core = ~clk_core;
        clk_reg = ~clk_reg;
    end

    // DUT
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    wire         task_ready;
    wire         obs_ready;
    wire         path_valid;
    wire [127:0] path_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         done_irq;

    cardinal_rrt dut (
        .clk_core    (clk_core),
        .rst_core_n  (1'b1),
        .clk_reg     (clk_reg),
        .rst_reg_n   (1'b1),
        .task_valid  (1'b0),
        .task_ready  (task_ready),
        .task_data   (128'd0),
        .obs_valid   (1'b0),
        .obs_ready   (obs_ready),
        .obs_data    (64'd0),
        .path_valid  (path_valid),
        .path_ready  (1'b0),
        .path_data   (path_data),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (12'd0),
        .reg_wdata   (32'd0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .done_irq    (done_irq),
        .scan_enable (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // SHIFT
    // Each chain gets its own xorshift stream. scan_out is sampled and
    // scan_in changed on the falling edge, so a bit driven in cycle t leaves a
    // chain of n flops in cycle t + n.
    reg [63:0] state [8];
    string     streams;
    integer    file;
    integer    cycle;
    integer    chain;
    reg [7:0]  sampled;

    initial begin
        if (!$value$plusargs("streams=%s", streams)) streams = "streams.txt";
        file = $fopen(streams, "w");
        for (chain = 0; chain < 8; chain = chain + 1) begin
            state[chain] = 64'h9E3779B97F4A7C15 * (chain + 1);
        end
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk_core);
            sampled = scan_out;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 7);
                state[chain] = state[chain] ^ (state[chain] << 17);
                scan_in[chain] = state[chain][0];
            end
            $fdisplay(file, "%0d %b %b", cycle, scan_in, sampled);
        end
        $fclose(file);
        $finish;
    end

endmodule
