// Forty-eight 16-bit operand entries in flops, six read ports and three write ports.
module rrt_regfile (
    input  wire        clk,
    input  wire        rst,            // gates the conflict assertion only
    input  wire        scan_enable,
    input  wire [35:0] raddr,          // port k at [6k+5:6k]
    output wire [95:0] rdata,          // port k at [16k+15:16k]
    input  wire [2:0]  we,
    input  wire [17:0] waddr,
    input  wire [47:0] wdata
);

    localparam ENTRIES = 48;

    // READ ADDRESS FLOPS
    reg [35:0] raddr_q;

    always @(posedge clk) begin
        raddr_q <= raddr;
    end

    // WRITE DECODE
    wire [5:0]  waddr0 = waddr[5:0];
    wire [5:0]  waddr1 = waddr[11:6];
    wire [5:0]  waddr2 = waddr[17:12];
    wire [15:0] wdata0 = wdata[15:0];
    wire [15:0] wdata1 = wdata[31:16];
    wire [15:0] wdata2 = wdata[47:32];

    // ENTRIES
    wire [16*ENTRIES-1:0] entry_flat;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire hit0 = we[0] && (waddr0 == e);
            wire hit1 = we[1] && (waddr1 == e);
            wire hit2 = we[2] && (waddr2 == e);
            wire gclk;
            reg  [15:0] value;

            rrt_clock_gate u_gate (
                .clk         (clk),
                .enable      (hit0 | hit1 | hit2),
                .scan_enable (scan_enable),
                .gclk        (gclk)
            );

            always @(posedge gclk) begin
                if (hit0)
                    value <= wdata0;
                else if (hit1)
                    value <= wdata1;
                else
                    value <= wdata2;
            end

            assign entry_flat[16*e +: 16] = value;
        end
    endgenerate

    // READ MUX AND BYPASS
    genvar p;
    generate
        for (p = 0; p < 6; p = p + 1) begin : g_read
            wire [5:0]  address = raddr_q[6*p +: 6];
            wire [15:0] stored  = (address < ENTRIES) ? entry_flat[16*address +: 16] : 16'd0;

            assign rdata[16*p +: 16] = (we[0] && waddr0 == address) ? wdata0 :
                                       (we[1] && waddr1 == address) ? wdata1 :
                                       (we[2] && waddr2 == address) ? wdata2 :
                                       stored;
        end
    endgenerate

    // WRITE CONFLICTS
    // Two writes to one entry in a cycle are a sequencing fault upstream.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(we[0] && we[1] && waddr0 == waddr1));
            assert (!(we[0] && we[2] && waddr0 == waddr2));
            assert (!(we[1] && we[2] && waddr1 == waddr2));
        end
    end

endmodule
