// Two-entry path FIFO whose head register drives the path port.
module rrt_path_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    output wire         beat_space,
    output wire         path_valid,
    input  wire         path_ready,
    output wire [127:0] path_data,
    output wire         empty,
    output wire         beat_taken
);

    reg         head_valid;
    reg [127:0] head_data;
    reg         tail_valid;
    reg [127:0] tail_data;

    assign path_valid = head_valid;
    assign path_data = head_data;
    assign beat_space = ~tail_valid;
    assign empty = ~head_valid;
    assign beat_taken = head_valid & path_ready;

    // HEAD LOAD
    // path_ready arrives late, so it only steers the head load select. The
    // tail is never full while a beat is pushed, so the tail gives up its
    // beat whenever the head loads.
    wire head_load = ~head_valid | path_ready;
    wire         refill_valid = tail_valid | beat_valid;
    wire [127:0] refill_data = tail_valid ? tail_data : beat_data;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_load ? refill_valid : 1'b1;
            tail_valid <= ~head_load & refill_valid;
        end
    end

    always @(posedge clk) begin
        if (head_load & refill_valid) begin
            head_data <= refill_data;
        end
    end

    // TAIL LOAD
    always @(posedge clk) begin
        if (beat_valid) begin
            tail_data <= beat_data;
        end
    end

endmodule
