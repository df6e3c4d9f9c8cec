// One collision lane: squared sphere-to-sphere distance against the squared sum of radii.
module rrt_collision_lane (
    input  wire        clk,
    input  wire [15:0] sphere_x,
    input  wire [15:0] sphere_y,
    input  wire [15:0] sphere_z,
    input  wire [15:0] sphere_r,
    input  wire [63:0] obstacle,       // x, y, z, radius from the bottom
    output reg         hit             // six cycles after the inputs
);

    // STAGE 1: CAPTURE
    reg signed [15:0] s1_cx;
    reg signed [15:0] s1_cy;
    reg signed [15:0] s1_cz;
    reg        [15:0] s1_cr;
    reg signed [15:0] s1_ox;
    reg signed [15:0] s1_oy;
    reg signed [15:0] s1_oz;
    reg        [15:0] s1_or;

    always @(posedge clk) begin
        s1_cx <= sphere_x;
        s1_cy <= sphere_y;
        s1_cz <= sphere_z;
        s1_cr <= sphere_r;
        s1_ox <= obstacle[15:0];
        s1_oy <= obstacle[31:16];
        s1_oz <= obstacle[47:32];
        s1_or <= obstacle[63:48];
    end

    // STAGE 2: ABSOLUTE DIFFERENCES, RADIUS SUM
    wire signed [16:0] dx_pos = s1_cx - s1_ox;
    wire signed [16:0] dx_neg = s1_ox - s1_cx;
    wire signed [16:0] dy_pos = s1_cy - s1_oy;
    wire signed [16:0] dy_neg = s1_oy - s1_cy;
    wire signed [16:0] dz_pos = s1_cz - s1_oz;
    wire signed [16:0] dz_neg = s1_oz - s1_cz;

    reg [15:0] s2_ax;
    reg [15:0] s2_ay;
    reg [15:0] s2_az;
    reg [16:0] s2_rsum;

    always @(posedge clk) begin
        s2_ax   <= dx_pos[16] ? dx_neg[15:0] : dx_pos[15:0];
        s2_ay   <= dy_pos[16] ? dy_neg[15:0] : dy_pos[15:0];
        s2_az   <= dz_pos[16] ? dz_neg[15:0] : dz_pos[15:0];
        s2_rsum <= {1'b0, s1_cr} + {1'b0, s1_or};
    end

    // STAGE 3: PARTIAL SQUARES
    reg [15:0] s3_xhh;
    reg [15:0] s3_xhl;
    reg [15:0] s3_xll;
    reg [15:0] s3_yhh;
    reg [15:0] s3_yhl;
    reg [15:0] s3_yll;
    reg [15:0] s3_zhh;
    reg [15:0] s3_zhl;
    reg [15:0] s3_zll;
    reg [17:0] s3_rhh;
    reg [16:0] s3_rhl;
    reg [15:0] s3_rll;

    always @(posedge clk) begin
        s3_xhh <= s2_ax[15:8] * s2_ax[15:8];
        s3_xhl <= s2_ax[15:8] * s2_ax[7:0];
        s3_xll <= s2_ax[7:0] * s2_ax[7:0];
        s3_yhh <= s2_ay[15:8] * s2_ay[15:8];
        s3_yhl <= s2_ay[15:8] * s2_ay[7:0];
        s3_yll <= s2_ay[7:0] * s2_ay[7:0];
        s3_zhh <= s2_az[15:8] * s2_az[15:8];
        s3_zhl <= s2_az[15:8] * s2_az[7:0];
        s3_zll <= s2_az[7:0] * s2_az[7:0];
        s3_rhh <= s2_rsum[16:8] * s2_rsum[16:8];
        s3_rhl <= s2_rsum[16:8] * s2_rsum[7:0];
        s3_rll <= s2_rsum[7:0] * s2_rsum[7:0];
    end

    // STAGE 4: SQUARES
    reg [31:0] s4_sx;
    reg [31:0] s4_sy;
    reg [31:0] s4_sz;
    reg [33:0] s4_rr;

    always @(posedge clk) begin
        s4_sx <= {s3_xhh, 16'd0} + {7'd0, s3_xhl, 9'd0} + {16'd0, s3_xll};
        s4_sy <= {s3_yhh, 16'd0} + {7'd0, s3_yhl, 9'd0} + {16'd0, s3_yll};
        s4_sz <= {s3_zhh, 16'd0} + {7'd0, s3_zhl, 9'd0} + {16'd0, s3_zll};
        s4_rr <= {s3_rhh, 16'd0} + {8'd0, s3_rhl, 9'd0} + {18'd0, s3_rll};
    end

    // STAGE 5: DISTANCE SUM
    reg [33:0] s5_d2;
    reg [33:0] s5_rr;

    always @(posedge clk) begin
        s5_d2 <= {2'd0, s4_sx} + {2'd0, s4_sy} + {2'd0, s4_sz};
        s5_rr <= s4_rr;
    end

    // STAGE 6: COMPARE
    always @(posedge clk) begin
        hit <= s5_d2 < s5_rr;
    end

endmodule
