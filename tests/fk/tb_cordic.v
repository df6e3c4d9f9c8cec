`timescale 1ns/1ps
module tb_cordic;

reg clk = 1'b0;
reg rst = 1'b1;
always #0.469 clk = ~clk;

reg  [47:0] expected [0:65535];
reg         in_valid;
reg  [15:0] angle;
wire        out_valid;
wire [15:0] cosine;
wire [15:0] sine;
wire [15:0] neg_sine;

rrt_cordic dut (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .in_valid  (in_valid),
    .angle     (angle),
    .out_valid (out_valid),
    .cosine    (cosine),
    .sine      (sine),
    .neg_sine  (neg_sine)
);

reg [8*256-1:0] vectors;
integer         seed;
integer         sent;
integer         received;
integer         errors;
integer         cycles;

// Angles leave in order, so a count of outputs names the angle
always @(posedge clk) begin
    if (!rst && out_valid) begin
        if ({neg_sine, sine, cosine} !== expected[received]) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("CORDIC MISMATCH angle %0d: cos %0d sin %0d nsin %0d, expected %h",
                         received, $signed(cosine), $signed(sine), $signed(neg_sine), expected[received]);
        end
        received = received + 1;
    end
end

initial begin
    if (!$value$plusargs("vectors=%s", vectors))
        vectors = "cordic.hex";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    $readmemh(vectors, expected);
    sent = 0;
    received = 0;
    errors = 0;
    in_valid = 1'b0;
    angle = 16'd0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Full rate for the first half, random bubbles for the second
    while (sent < 65536) begin
        @(posedge clk);
        if (sent < 32768 || ($random(seed) & 3) != 0) begin
            in_valid <= 1'b1;
            angle <= sent;
            sent = sent + 1;
        end else begin
            in_valid <= 1'b0;
            angle <= $random(seed);
        end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    cycles = 0;
    while (received < 65536 && cycles < 100) begin
        @(posedge clk);
        cycles = cycles + 1;
    end
    if (received != 65536)
        errors = errors + 1;
    $display("CORDIC: %0d angles checked, %0d errors", received, errors);
    if (errors == 0)
        $display("PASS tb_cordic");
    else
        $display("FAIL tb_cordic");
    $finish;
end

endmodule
