// Bounded step from node M toward target T, measured from each joint's lower limit.
module rrt_step (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,          // pulse
    input  wire         copy,           // Q = M, for the limit check of a root
    input  wire [5:0]   node_base,      // M at entries 7..13, or the last Q at 14..20
    input  wire [15:0]  step_size,
    input  wire [111:0] limit_lower,
    input  wire [111:0] limit_upper,
    output wire [11:0]  rf_raddr,       // port 4 reads T, port 5 reads M
    input  wire [31:0]  rf_rdata,
    output reg          rf_we,          // write port 2, Q
    output reg  [5:0]   rf_waddr,
    output reg  [15:0]  rf_wdata,
    output reg          done,           // pulse, after the last write
    output reg          zero,
    output reg          reaches,
    output reg          in_limits,
    output reg  [111:0] q_config        // copy of Q for the node write
);

    // READ ISSUE
    reg        reading;
    reg  [2:0] read_joint;

    wire       read_now   = start || reading;
    wire [2:0] read_index = start ? 3'd0 : read_joint;

    assign rf_raddr[5:0]  = {3'd0, read_index};
    assign rf_raddr[11:6] = node_base + {3'd0, read_index};

    // PIPELINE VALIDS
    reg        a_valid;
    reg  [2:0] a_joint;
    reg        b_valid;
    reg  [2:0] b_joint;
    reg        c_valid;
    reg  [2:0] c_joint;
    reg        d_valid;
    reg  [2:0] d_joint;
    reg        copy_mode;

    // STAGE A: OPERANDS
    reg  [15:0] a_target;
    reg  [15:0] a_node;
    reg  [15:0] a_lower;
    reg  [15:0] a_upper;

    reg        read_valid_q;
    reg  [2:0] read_joint_q;

    always @(posedge clk) begin
        a_target <= rf_rdata[15:0];
        a_node   <= rf_rdata[31:16];
        a_lower  <= limit_lower[16*read_joint_q +: 16];
        a_upper  <= limit_upper[16*read_joint_q +: 16];
    end

    // STAGE B: LIMIT-RELATIVE POSITIONS
    reg  [15:0] b_ut;
    reg  [15:0] b_um;
    reg  [15:0] b_range;
    reg  [15:0] b_node;

    always @(posedge clk) begin
        b_ut    <= a_target - a_lower;
        b_um    <= a_node - a_lower;
        b_range <= a_upper - a_lower;
        b_node  <= a_node;
    end

    // STAGE C: CLAMPED DELTA
    wire signed [16:0] delta     = {1'b0, b_ut} - {1'b0, b_um};
    wire signed [16:0] step_pos  = {1'b0, step_size};
    wire signed [16:0] step_neg  = -{1'b0, step_size};
    wire               above     = delta > step_pos;
    wire               below     = delta < step_neg;

    reg  signed [16:0] c_delta;
    reg                c_clamped;
    reg         [15:0] c_um;
    reg         [15:0] c_range;
    reg         [15:0] c_node;

    always @(posedge clk) begin
        c_delta   <= copy_mode ? 17'sd0 : above ? step_pos : below ? step_neg : delta;
        c_clamped <= !copy_mode && (above || below);
        c_um      <= b_um;
        c_range   <= b_range;
        c_node    <= b_node;
    end

    // STAGE D: NEW JOINT AND LIMIT CHECK
    wire [16:0] uq = {1'b0, c_um} + c_delta;

    reg  [15:0] d_joint_value;
    reg         d_inside;
    reg         d_zero;
    reg         d_clamped;

    always @(posedge clk) begin
        d_joint_value <= c_node + c_delta[15:0];
        d_inside      <= (uq[15:0] <= c_range);
        d_zero        <= (c_delta == 17'sd0);
        d_clamped     <= c_clamped;
    end

    // COPY OF Q
    integer joint;

    always @(posedge clk) begin
        for (joint = 0; joint < 7; joint = joint + 1) begin
            if (d_valid && d_joint == joint)
                q_config[16*joint +: 16] <= d_joint_value;
        end
    end

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            reading      <= 1'b0;
            read_joint   <= 3'd0;
            read_joint_q <= 3'd0;
            read_valid_q <= 1'b0;
            a_valid      <= 1'b0;
            b_valid      <= 1'b0;
            c_valid      <= 1'b0;
            d_valid      <= 1'b0;
            a_joint      <= 3'd0;
            b_joint      <= 3'd0;
            c_joint      <= 3'd0;
            d_joint      <= 3'd0;
            copy_mode    <= 1'b0;
            rf_we        <= 1'b0;
            rf_waddr     <= 6'd0;
            rf_wdata     <= 16'd0;
            done         <= 1'b0;
            zero         <= 1'b1;
            reaches      <= 1'b1;
            in_limits    <= 1'b1;
        end else begin
            done  <= 1'b0;
            rf_we <= 1'b0;

            if (start) begin
                copy_mode <= copy;
                zero      <= 1'b1;
                reaches   <= 1'b1;
                in_limits <= 1'b1;
            end

            if (read_now) begin
                reading    <= (read_index != 3'd6);
                read_joint <= read_index + 3'd1;
            end
            read_joint_q <= read_index;
            read_valid_q <= read_now;

            a_valid <= read_valid_q;
            a_joint <= read_joint_q;
            b_valid <= a_valid;
            b_joint <= a_joint;
            c_valid <= b_valid;
            c_joint <= b_joint;
            d_valid <= c_valid;
            d_joint <= c_joint;

            if (d_valid) begin
                rf_we    <= 1'b1;
                rf_waddr <= 6'd14 + {3'd0, d_joint};
                rf_wdata <= d_joint_value;
                zero      <= zero && d_zero;
                reaches   <= reaches && !d_clamped;
                in_limits <= in_limits && d_inside;
                if (d_joint == 3'd6)
                    done <= 1'b1;
            end
        end
    end

endmodule
