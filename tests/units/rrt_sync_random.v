// Bench replacement for rrt_sync that resolves a late input change randomly.
`timescale 1ps/1ps
module rrt_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // A change of d closer than this to the clock edge lands as the old or
    // the new value at random, as a metastable first stage would.
    localparam integer WINDOW_PS = 150;

    reg [WIDTH-1:0] sync_stage1;
    reg [WIDTH-1:0] sync_stage2;
    reg [WIDTH-1:0] d_old;
    reg [WIDTH-1:0] d_now;
    reg [WIDTH-1:0] resolved;
    time            changed_at;
    integer         bit_index;
    integer         seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        changed_at = 0;
        d_now = d;
        d_old = d;
    end

    always @(d) begin
        d_old = d_now;
        d_now = d;
        changed_at = $time;
    end

    always @(posedge clk) begin
        resolved = d;
        if ($time - changed_at < WINDOW_PS) begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                if ($random(seed) & 1) begin
                    resolved[bit_index] = d_old[bit_index];
                end
            end
        end
        sync_stage1 <= resolved;
        sync_stage2 <= sync_stage1;
    end

    assign q = sync_stage2;

endmodule
