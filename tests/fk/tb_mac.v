`timescale 1ns/1ps
module tb_mac;

parameter COUNT = 100000;

reg clk = 1'b0;
reg rst = 1'b1;
always #0.469 clk = ~clk;

reg  [63:0] vec [0:COUNT-1];
reg         op_valid = 1'b0;
reg  [1:0]  op_kind = 2'd0;
reg         op_unit = 1'b0;
reg         op_last = 1'b0;
reg  [5:0]  op_waddr = 6'd0;
reg  [15:0] rdata = 16'd0;
reg  [15:0] coeff = 16'd0;
reg  [15:0] op_rdata = 16'd0;
reg  [15:0] op_coeff = 16'd0;
wire        write;
wire [5:0]  write_addr;
wire [15:0] result;

rrt_mac dut (
    .clk        (clk),
    .rst        (rst),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_unit    (op_unit),
    .op_last    (op_last),
    .op_waddr   (op_waddr),
    .rdata      (rdata),
    .coeff      (coeff),
    .write      (write),
    .write_addr (write_addr),
    .result     (result)
);

reg [8*256-1:0] vectors;
integer seed;
integer sent = 0;
integer checked = 0;
integer writes = 0;
integer lasts = 0;
integer errors = 0;

// Operand and coefficient follow the issue cycle by one
always @(posedge clk) begin
    rdata <= op_rdata;
    coeff <= op_coeff;
end

// Results leave in issue order, so the next write is the next last operation
always @(posedge clk) begin
    if (!rst && write) begin
        while (checked < sent && vec[checked][60] == 1'b0)
            checked = checked + 1;
        if (result !== vec[checked][15:0] || write_addr !== vec[checked][53:48]) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("MAC MISMATCH operation %0d: result %0d address %0d, expected %0d address %0d", checked,
                         $signed(result), write_addr, $signed(vec[checked][15:0]), vec[checked][53:48]);
        end
        checked = checked + 1;
        writes = writes + 1;
    end
end

initial begin
    if (!$value$plusargs("vectors=%s", vectors))
        vectors = "mac.hex";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    $readmemh(vectors, vec);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    while (sent < COUNT) begin
        @(posedge clk);
        if (({$random(seed)} % 4) == 0) begin
            op_valid <= 1'b0;
            op_kind <= $random(seed);
            op_last <= $random(seed);
            op_rdata <= $random(seed);
            op_coeff <= $random(seed);
        end else begin
            op_valid <= 1'b1;
            op_kind <= vec[sent][63:62];
            op_unit <= vec[sent][61];
            op_last <= vec[sent][60];
            op_waddr <= vec[sent][53:48];
            op_rdata <= vec[sent][61] ? $random(seed) : vec[sent][47:32];
            op_coeff <= vec[sent][31:16];
            if (vec[sent][60])
                lasts = lasts + 1;
            sent = sent + 1;
        end
    end
    @(posedge clk);
    op_valid <= 1'b0;
    repeat (10) @(posedge clk);
    if (writes != lasts)
        errors = errors + 1;
    $display("MAC: %0d operations, %0d writes checked, %0d errors", sent, writes, errors);
    if (errors == 0)
        $display("PASS tb_mac");
    else
        $display("FAIL tb_mac");
    $finish;
end

endmodule
