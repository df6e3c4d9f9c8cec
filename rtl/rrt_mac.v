// One multiply-accumulate lane of the kinematics unit.
module rrt_mac (
    input  wire        clk,
    input  wire        rst,
    input  wire        op_valid,       // issue cycle
    input  wire [1:0]  op_kind,
    input  wire        op_unit,        // operand is 1.0 instead of the read port
    input  wire        op_last,
    input  wire [5:0]  op_waddr,
    input  wire [15:0] rdata,          // issue cycle + 1
    input  wire [15:0] coeff,          // issue cycle + 1
    output wire        write,          // issue cycle + 4, to the write port flops
    output wire [5:0]  write_addr,
    output wire [15:0] result
);

localparam [1:0] KIND_ADD = 2'd0;
localparam [1:0] KIND_LOAD = 2'd2;
localparam signed [15:0] ONE = 16'sd16384;

// READ STAGE
reg       read_valid;
reg [1:0] read_kind;
reg       read_unit;
reg       read_last;
reg [5:0] read_waddr;

always @(posedge clk) begin
    if (rst)
        read_valid <= 1'b0;
    else
        read_valid <= op_valid;
end

always @(posedge clk) begin
    read_kind <= op_kind;
    read_unit <= op_unit;
    read_last <= op_last;
    read_waddr <= op_waddr;
end

// OPERAND STAGE
// A load runs through the multiplier at 1.0, which returns the operand exactly.
reg               operand_valid;
reg               operand_add;
reg               operand_last;
reg [5:0]         operand_waddr;
reg signed [15:0] operand;
reg signed [15:0] factor;

always @(posedge clk) begin
    if (rst)
        operand_valid <= 1'b0;
    else
        operand_valid <= read_valid;
end

always @(posedge clk) begin
    operand_add <= read_kind == KIND_ADD;
    operand_last <= read_last;
    operand_waddr <= read_waddr;
    operand <= read_unit ? ONE : rdata;
    factor <= read_kind == KIND_LOAD ? ONE : coeff;
end

// MULTIPLY STAGE 1
// Radix-4 Booth partial products of the full 16 x 16 product, compressed to
// carry-save form. A negative digit takes the ones' complement, and its +1
// goes into the correction word at the digit's weight.
//
// Rounding adds 8192 to a positive product and 8191 to a negative one, which
// rounds ties away from zero under the flooring shift. The constant 8191 joins
// the last compression and the remaining 1 fills the empty carry bit 0.
function [63:0] compress;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    begin
        compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    end
endfunction

wire [16:0] factor_bits = {factor, 1'b0};
wire [31:0] single = {{16{operand[15]}}, operand};
wire [31:0] double = {{15{operand[15]}}, operand, 1'b0};
wire [7:0]  digit_negative;
wire [255:0] digit_term;

genvar d;
generate
    for (d = 0; d < 8; d = d + 1) begin : g_digit
        wire [2:0]  bits = factor_bits[2*d +: 3];
        wire        one = bits[1] ^ bits[0];
        wire        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        wire        negative = bits[2] & ~(bits[1] & bits[0]);
        wire [31:0] magnitude = one ? single : (two ? double : 32'd0);
        wire [31:0] signed_term = magnitude ^ {32{negative}};

        assign digit_negative[d] = negative;
        assign digit_term[32*d +: 32] = signed_term << (2 * d);
    end
endgenerate

wire [31:0] correction = {16'd0,
                          1'b0, digit_negative[7], 1'b0, digit_negative[6],
                          1'b0, digit_negative[5], 1'b0, digit_negative[4],
                          1'b0, digit_negative[3], 1'b0, digit_negative[2],
                          1'b0, digit_negative[1], 1'b0, digit_negative[0]};

wire [63:0] level1a = compress(digit_term[31:0], digit_term[63:32], digit_term[95:64]);
wire [63:0] level1b = compress(digit_term[127:96], digit_term[159:128], digit_term[191:160]);
wire [63:0] level1c = compress(digit_term[223:192], digit_term[255:224], correction);
wire [63:0] level2a = compress(level1a[31:0], level1a[63:32], level1b[31:0]);
wire [63:0] level2b = compress(level1b[63:32], level1c[31:0], level1c[63:32]);
wire [63:0] level3 = compress(level2a[31:0], level2a[63:32], level2b[31:0]);
wire [63:0] level4 = compress(level3[31:0], level3[63:32], level2b[63:32]);
wire        negative = (operand[15] ^ factor[15]) & (|operand) & (|factor);
wire [63:0] rounded = compress(level4[31:0], level4[63:32], 32'd8191);

reg        partial_valid;
reg        partial_add;
reg        partial_last;
reg [5:0]  partial_waddr;
reg [31:0] partial_sum;
reg [31:0] partial_carry;

always @(posedge clk) begin
    if (rst)
        partial_valid <= 1'b0;
    else
        partial_valid <= operand_valid;
end

always @(posedge clk) begin
    partial_add <= operand_add;
    partial_last <= operand_last;
    partial_waddr <= operand_waddr;
    partial_sum <= rounded[31:0];
    partial_carry <= {rounded[63:33], ~negative};
end

// MULTIPLY STAGE 2
reg               product_valid;
reg               product_add;
reg               product_last;
reg [5:0]         product_waddr;
reg signed [15:0] product;

wire [31:0]        full = partial_sum + partial_carry;
wire signed [17:0] scaled = full[31:14];
wire               scaled_high = scaled[17:15] != 3'b000 && ~scaled[17];
wire               scaled_low = scaled[17:15] != 3'b111 && scaled[17];

always @(posedge clk) begin
    if (rst)
        product_valid <= 1'b0;
    else
        product_valid <= partial_valid;
end

always @(posedge clk) begin
    product_add <= partial_add;
    product_last <= partial_last;
    product_waddr <= partial_waddr;
    if (scaled_high)
        product <= 16'sd32767;
    else if (scaled_low)
        product <= -16'sd32768;
    else
        product <= scaled[15:0];
end

// ACCUMULATE STAGE
reg signed [15:0] acc;

wire signed [16:0] sum = acc + product;
wire signed [15:0] sum_sat = sum[16] == sum[15] ? sum[15:0] : {sum[16], {15{~sum[16]}}};
wire signed [15:0] acc_next = product_add ? sum_sat : product;

always @(posedge clk) begin
    if (product_valid)
        acc <= acc_next;
end

assign write = product_valid & product_last;
assign write_addr = product_waddr;
assign result = acc_next;

endmodule
