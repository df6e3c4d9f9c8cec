// Pipelined CORDIC sine and cosine of a binary angle, one iteration a stage.
module rrt_cordic (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,         // clears every stage's valid
    input  wire        in_valid,
    input  wire [15:0] angle,
    output wire        out_valid,
    output wire [15:0] cosine,
    output wire [15:0] sine,
    output wire [15:0] neg_sine       // sat16(-sine)
);

localparam signed [17:0] GAIN = 18'sd9949;

function signed [17:0] arctan;
    input integer i;
    begin
        case (i)
        2: arctan = 18'sd2555;
        3: arctan = 18'sd1297;
        4: arctan = 18'sd651;
        5: arctan = 18'sd326;
        6: arctan = 18'sd163;
        7: arctan = 18'sd81;
        8: arctan = 18'sd41;
        9: arctan = 18'sd20;
        10: arctan = 18'sd10;
        11: arctan = 18'sd5;
        12: arctan = 18'sd3;
        13: arctan = 18'sd1;
        14: arctan = 18'sd1;
        default: arctan = 18'sd0;
        endcase
    end
endfunction

function signed [15:0] sat16;
    input signed [17:0] value;
    begin
        if (value > 18'sd32767)
            sat16 = 16'sd32767;
        else if (value < -18'sd32768)
            sat16 = -16'sd32768;
        else
            sat16 = value[15:0];
    end
endfunction

// INPUT
reg        input_valid;
reg [15:0] input_angle;

always @(posedge clk) begin
    if (rst | flush)
        input_valid <= 1'b0;
    else
        input_valid <= in_valid;
end

always @(posedge clk) begin
    input_angle <= angle;
end

// QUADRANT FOLD AND ITERATIONS 0, 1
// Angles in the left half plane flip bit 15, which adds or subtracts half a
// turn, and the result is negated at the end. Iterations 0 and 1 start from
// constants, and the sign of z after iteration 0 is bit 13 of the folded
// angle, so both reduce to one add on z.
wire               fold = input_angle[15] ^ input_angle[14];
wire signed [17:0] start_z = {{3{input_angle[14]}}, input_angle[14:0]};
wire               up0 = ~start_z[17];
wire               up1 = start_z[13];

wire signed [17:0] x1 = GAIN;
wire signed [17:0] y1 = up0 ? GAIN : -GAIN;
wire signed [17:0] x2 = up1 ? x1 - (y1 >>> 1) : x1 + (y1 >>> 1);
wire signed [17:0] y2 = up1 ? y1 + (x1 >>> 1) : y1 - (x1 >>> 1);
wire signed [17:0] z_offset = up0 ? (up1 ? -18'sd13028 : -18'sd3356) : (up1 ? 18'sd3356 : 18'sd13028);
wire signed [17:0] z2 = start_z + z_offset;

// ITERATIONS 2 TO 14
// Slice s of each chain holds the flops in front of iteration s + 2.
wire [13:0]      chain_valid;
wire [13:0]      chain_negate;
wire [18*14-1:0] chain_x;
wire [18*14-1:0] chain_y;
wire [18*14-1:0] chain_z;

genvar s;
generate
    for (s = 0; s < 14; s = s + 1) begin : g_stage
        wire               valid_in;
        wire               negate_in;
        wire signed [17:0] x_in;
        wire signed [17:0] y_in;
        wire signed [17:0] z_in;

        if (s == 0) begin : g_first
            assign valid_in = input_valid;
            assign negate_in = fold;
            assign x_in = x2;
            assign y_in = y2;
            assign z_in = z2;
        end else begin : g_next
            wire signed [17:0] x0 = chain_x[18*(s-1) +: 18];
            wire signed [17:0] y0 = chain_y[18*(s-1) +: 18];
            wire signed [17:0] z0 = chain_z[18*(s-1) +: 18];
            wire               up = ~z0[17];

            assign valid_in = chain_valid[s - 1];
            assign negate_in = chain_negate[s - 1];
            assign x_in = up ? x0 - (y0 >>> (s + 1)) : x0 + (y0 >>> (s + 1));
            assign y_in = up ? y0 + (x0 >>> (s + 1)) : y0 - (x0 >>> (s + 1));
            assign z_in = up ? z0 - arctan(s + 1) : z0 + arctan(s + 1);
        end

        // The last stage stores x and y already inverted for a negated result
        wire [17:0]       flip = s == 13 ? {18{negate_in}} : 18'd0;
        reg               valid_q;
        reg               negate_q;
        reg signed [17:0] x_q;
        reg signed [17:0] y_q;
        reg signed [17:0] z_q;

        always @(posedge clk) begin
            if (rst | flush)
                valid_q <= 1'b0;
            else
                valid_q <= valid_in;
        end

        always @(posedge clk) begin
            negate_q <= negate_in;
            x_q <= x_in ^ flip;
            y_q <= y_in ^ flip;
            z_q <= z_in;
        end

        assign chain_valid[s] = valid_q;
        assign chain_negate[s] = negate_q;
        assign chain_x[18*s +: 18] = x_q;
        assign chain_y[18*s +: 18] = y_q;
        assign chain_z[18*s +: 18] = z_q;
    end
endgenerate

// ITERATION 15, NEGATION AND SATURATION
// The last shift leaves only the top bits, so iteration 15 and the negation
// fold into one add of a small correction to the inverted or plain x and y.
wire signed [17:0] flipped_x = chain_x[18*13 +: 18];
wire signed [17:0] flipped_y = chain_y[18*13 +: 18];
wire               last_up = ~chain_z[18*13 + 17];
wire               negate = chain_negate[13];

wire [2:0]         top_x = flipped_x[17:15] ^ {3{negate}};
wire [2:0]         top_y = flipped_y[17:15] ^ {3{negate}};
wire signed [17:0] shifted_x = {{15{top_x[2]}}, top_x};
wire signed [17:0] shifted_y = {{15{top_y[2]}}, top_y};
wire signed [17:0] x_step = last_up ? shifted_y : -shifted_y;      // x16 = x15 - x_step
wire signed [17:0] y_step = last_up ? shifted_x : -shifted_x;      // y16 = y15 + y_step

wire signed [17:0] cos_wide = flipped_x + (negate ? x_step + 18'sd1 : -x_step);
wire signed [17:0] sin_wide = flipped_y + (negate ? 18'sd1 - y_step : y_step);
wire signed [17:0] neg_sin_wide = ~flipped_y + (negate ? y_step : 18'sd1 - y_step);

assign out_valid = chain_valid[13];
assign cosine = sat16(cos_wide);
assign sine = sat16(sin_wide);
assign neg_sine = sat16(neg_sin_wide);

endmodule
