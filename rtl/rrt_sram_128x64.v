// Wrapper for the 128x64 SRAM macro.
module rrt_sram_128x64 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [6:0]   addr,
    input  wire [63:0]  wdata,
    output wire [63:0]  rdata
);

    fakeram7_128x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
