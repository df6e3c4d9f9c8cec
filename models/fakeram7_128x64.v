// Behavioural model of the fakeram7_128x64 SRAM macro.
module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    localparam BITS = 64;
    localparam WORD_DEPTH = 128;
    localparam ADDR_WIDTH = 7;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer index;

    // A write stores wd_in as given and the read returns the old word. The
    // kit model ORs the new word into the old one instead.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
            if (we_in === 1'b1) begin
                mem[addr_in] <= wd_in;
            end else if (we_in !== 1'b0) begin
                mem[addr_in] <= {BITS{1'bx}};
            end
        end else begin
            rd_out <= {BITS{1'bx}};

            // unknown controls corrupt the array
            if (ce_in !== 1'b0 && we_in !== 1'b0) begin
                for (index = 0; index < WORD_DEPTH; index = index + 1) begin
                    mem[index] <= {BITS{1'bx}};
                end
            end
        end
    end

endmodule
