// Register bank of the engine, accessed through the register port.
module rrt_regs #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         acc_valid,
    input  wire         acc_write,
    input  wire [11:0]  acc_addr,
    input  wire [31:0]  acc_wdata,
    output reg  [31:0]  acc_rdata,
    input  wire         goal_taken,
    input  wire         busy,
    input  wire         query_end,
    input  wire [2:0]   outcome,
    input  wire [10:0]  path_length,
    input  wire [16:0]  iterations,
    input  wire [9:0]   nodes_start,
    input  wire [9:0]   nodes_goal,
    input  wire [31:0]  pairs,
    input  wire         dropped,
    input  wire [7:0]   obs_count,
    output reg          run_enable,
    output reg          done_irq,
    output wire         done,
    output reg          obs_clear,
    output wire [15:0]  step_size,
    output wire [7:0]   goal_bias,
    output wire [15:0]  iter_limit,
    output wire [63:0]  seed,
    output wire [111:0] limit_lower,
    output wire [111:0] limit_upper,
    output wire [111:0] joint_a,
    output wire [111:0] joint_d,
    output wire [111:0] joint_cos,
    output wire [111:0] joint_sin,
    output wire [255:0] sphere_ox,
    output wire [255:0] sphere_oy,
    output wire [255:0] sphere_oz,
    output wire [255:0] sphere_r,
    input  wire         scan_enable
);

    localparam [31:0] BLOCK_ID = 32'h43525254;
    localparam [2:0]  LANE_COUNT = LANES;
    localparam [15:0] STEP_SIZE_RESET = 16'h0400;
    localparam [15:0] ITER_LIMIT_RESET = 16'h0400;
    localparam [31:0] SEED_LO_RESET = 32'h00000001;
    localparam [31:0] LIMIT_RESET = 32'h7FFF8000;
    localparam [31:0] TWIST_RESET = 32'h00004000;

    // ADDRESS DECODE
    wire [3:0] page0_index = acc_addr[5:2];
    wire       in_page0 = (acc_addr[11:6] == 6'd0);
    wire       in_limit = (acc_addr[11:5] == 7'h08) && (acc_addr[4:2] != 3'd7);
    wire       in_joint = (acc_addr[11:6] == 6'h08) && (acc_addr[5:3] != 3'd7);
    wire       in_sphere = (acc_addr[11:7] == 5'h06);

    wire write = acc_valid & acc_write;
    wire page0_write = write & in_page0;
    wire control_write = page0_write & (page0_index == 4'd1);
    wire irq_write = page0_write & (page0_index == 4'd3);

    wire page0_guarded = (page0_index == 4'd4)
                       | (page0_index == 4'd6)
                       | (page0_index == 4'd7)
                       | (page0_index == 4'd8)
                       | (page0_index == 4'd9)
                       | (page0_index == 4'd10);
    wire guarded_hit = write & ((in_page0 & page0_guarded) | in_limit | in_joint | in_sphere);

    // The cycle after a goal beat is guarded too, because the sequencer may
    // raise busy only one cycle later.
    reg  query_starting;
    wire guard = busy | query_starting;
    wire accept = write & ~guard;

    // CONTROL AND STATUS
    reg        rejected;
    reg [15:0] dropped_beats;

    assign done = done_irq;

    always @(posedge clk) begin
        if (rst) begin
            run_enable <= 1'b0;
            done_irq <= 1'b0;
            rejected <= 1'b0;
            obs_clear <= 1'b0;
            query_starting <= 1'b0;
            dropped_beats <= 16'd0;
        end else begin
            query_starting <= goal_taken;
            obs_clear <= accept & in_page0 & (page0_index == 4'd4);
            if (control_write) begin
                run_enable <= acc_wdata[0];
            end
            if (query_end) begin
                done_irq <= 1'b1;
            end else if (irq_write & acc_wdata[0]) begin
                done_irq <= 1'b0;
            end
            if (guarded_hit & guard) begin
                rejected <= 1'b1;
            end else if (irq_write & acc_wdata[1]) begin
                rejected <= 1'b0;
            end
            if (dropped & ~&dropped_beats) begin
                dropped_beats <= dropped_beats + 16'd1;
            end
        end
    end

    // SEARCH AND SAMPLER CONSTANTS
    // Every constant register has its own clock gate. The reset is part of
    // each enable, otherwise the gated flops would never see it.
    wire step_size_clk;
    wire goal_bias_clk;
    wire iter_limit_clk;
    wire seed_lo_clk;
    wire seed_hi_clk;

    reg [15:0] step_size_q;
    reg [7:0]  goal_bias_q;
    reg [15:0] iter_limit_q;
    reg [31:0] seed_lo_q;
    reg [31:0] seed_hi_q;

    rrt_clock_gate u_step_size_gate (
        .clk         (clk),
        .enable      (rst | (accept & in_page0 & (page0_index == 4'd6))),
        .scan_enable (scan_enable),
        .gclk        (step_size_clk)
    );

    rrt_clock_gate u_goal_bias_gate (
        .clk         (clk),
        .enable      (rst | (accept & in_page0 & (page0_index == 4'd7))),
        .scan_enable (scan_enable),
        .gclk        (goal_bias_clk)
    );

    rrt_clock_gate u_iter_limit_gate (
        .clk         (clk),
        .enable      (rst | (accept & in_page0 & (page0_index == 4'd8))),
        .scan_enable (scan_enable),
        .gclk        (iter_limit_clk)
    );

    rrt_clock_gate u_seed_lo_gate (
        .clk         (clk),
        .enable      (rst | (accept & in_page0 & (page0_index == 4'd9))),
        .scan_enable (scan_enable),
        .gclk        (seed_lo_clk)
    );

    rrt_clock_gate u_seed_hi_gate (
        .clk         (clk),
        .enable      (rst | (accept & in_page0 & (page0_index == 4'd10))),
        .scan_enable (scan_enable),
        .gclk        (seed_hi_clk)
    );

    always @(posedge step_size_clk) begin
        if (rst) begin
            step_size_q <= STEP_SIZE_RESET;
        end else begin
            step_size_q <= acc_wdata[15:0];
        end
    end

    always @(posedge goal_bias_clk) begin
        if (rst) begin
            goal_bias_q <= 8'd0;
        end else begin
            goal_bias_q <= acc_wdata[7:0];
        end
    end

    always @(posedge iter_limit_clk) begin
        if (rst) begin
            iter_limit_q <= ITER_LIMIT_RESET;
        end else begin
            iter_limit_q <= acc_wdata[15:0];
        end
    end

    always @(posedge seed_lo_clk) begin
        if (rst) begin
            seed_lo_q <= SEED_LO_RESET;
        end else begin
            seed_lo_q <= acc_wdata;
        end
    end

    always @(posedge seed_hi_clk) begin
        if (rst) begin
            seed_hi_q <= 32'd0;
        end else begin
            seed_hi_q <= acc_wdata;
        end
    end

    assign step_size = step_size_q;
    assign goal_bias = goal_bias_q;
    assign iter_limit = iter_limit_q;
    assign seed = {seed_hi_q, seed_lo_q};

    // JOINT LIMITS
    wire [223:0] limit_words;

    genvar j;
    generate
        for (j = 0; j < 7; j = j + 1) begin : g_limit
            wire       gclk;
            reg [31:0] value;

            rrt_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (accept & in_limit & (acc_addr[4:2] == j))),
                .scan_enable (scan_enable),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                if (rst) begin
                    value <= LIMIT_RESET;
                end else begin
                    value <= acc_wdata;
                end
            end

            assign limit_words[32*j+31:32*j] = value;
            assign limit_lower[16*j+15:16*j] = value[15:0];
            assign limit_upper[16*j+15:16*j] = value[31:16];
        end
    endgenerate

    // JOINT OFFSETS AND TWISTS
    // Word 2i is the offset of joint i and word 2i+1 its twist.
    wire [447:0] joint_words;

    generate
        for (j = 0; j < 14; j = j + 1) begin : g_joint
            wire       gclk;
            reg [31:0] value;

            rrt_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (accept & in_joint & (acc_addr[5:2] == j))),
                .scan_enable (scan_enable),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                if (rst) begin
                    value <= (j % 2 == 1) ? TWIST_RESET : 32'd0;
                end else begin
                    value <= acc_wdata;
                end
            end

            assign joint_words[32*j+31:32*j] = value;
        end

        for (j = 0; j < 7; j = j + 1) begin : g_joint_out
            assign joint_a[16*j+15:16*j] = joint_words[64*j+15:64*j];
            assign joint_d[16*j+15:16*j] = joint_words[64*j+31:64*j+16];
            assign joint_cos[16*j+15:16*j] = joint_words[64*j+47:64*j+32];
            assign joint_sin[16*j+15:16*j] = joint_words[64*j+63:64*j+48];
        end
    endgenerate

    // LINK SPHERES
    // Word 2k holds ox and oy of sphere k, word 2k+1 its oz and radius.
    wire [1023:0] sphere_words;

    generate
        for (j = 0; j < 32; j = j + 1) begin : g_sphere
            wire       gclk;
            reg [31:0] value;

            rrt_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (accept & in_sphere & (acc_addr[6:2] == j))),
                .scan_enable (scan_enable),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                if (rst) begin
                    value <= 32'd0;
                end else begin
                    value <= acc_wdata;
                end
            end

            assign sphere_words[32*j+31:32*j] = value;
        end

        for (j = 0; j < 16; j = j + 1) begin : g_sphere_out
            assign sphere_ox[16*j+15:16*j] = sphere_words[64*j+15:64*j];
            assign sphere_oy[16*j+15:16*j] = sphere_words[64*j+31:64*j+16];
            assign sphere_oz[16*j+15:16*j] = sphere_words[64*j+47:64*j+32];
            assign sphere_r[16*j+15:16*j] = sphere_words[64*j+63:64*j+48];
        end
    endgenerate

    // READ MUX
    wire status_busy = guard;

    reg [31:0] page0_value;

    always @(*) begin
        case (page0_index)
            4'd0: page0_value = BLOCK_ID;
            4'd1: page0_value = {31'd0, run_enable};
            4'd2: page0_value = {5'd0, path_length, 9'd0, rejected, done_irq, status_busy, 1'b0, outcome};
            4'd5: page0_value = {24'd0, obs_count};
            4'd6: page0_value = {16'd0, step_size_q};
            4'd7: page0_value = {24'd0, goal_bias_q};
            4'd8: page0_value = {16'd0, iter_limit_q};
            4'd9: page0_value = seed_lo_q;
            4'd10: page0_value = seed_hi_q;
            4'd11: page0_value = {29'd0, LANE_COUNT};
            4'd12: page0_value = {15'd0, iterations};
            4'd13: page0_value = {6'd0, nodes_goal, 6'd0, nodes_start};
            4'd14: page0_value = pairs;
            4'd15: page0_value = {16'd0, dropped_beats};
            default: page0_value = 32'd0;
        endcase
    end

    wire [255:0] limit_table = {32'd0, limit_words};
    wire [511:0] joint_table = {64'd0, joint_words};

    wire [31:0] limit_value = limit_table[32*acc_addr[4:2] +: 32];
    wire [31:0] joint_value = joint_table[32*acc_addr[5:2] +: 32];
    wire [31:0] sphere_value = sphere_words[32*acc_addr[6:2] +: 32];

    wire [31:0] read_value = ({32{in_page0}} & page0_value)
                           | ({32{in_limit}} & limit_value)
                           | ({32{in_joint}} & joint_value)
                           | ({32{in_sphere}} & sphere_value);

    always @(posedge clk) begin
        if (acc_valid) begin
            acc_rdata <= acc_write ? 32'd0 : read_value;
        end
    end

endmodule
