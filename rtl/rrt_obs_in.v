// Obstacle port stage that fills the obstacle macro in order.
module rrt_obs_in (
    input  wire        clk,
    input  wire        rst,
    input  wire        obs_valid,
    output reg         obs_ready,
    input  wire [63:0] obs_data,
    input  wire        busy,
    input  wire        goal_taken,
    input  wire        clear,
    output reg  [7:0]  obs_count,
    output reg         wr_en,
    output reg  [6:0]  wr_addr,
    output reg  [63:0] wr_data
);

    wire transfer = obs_valid & obs_ready;

    // COUNT
    // A clear and a beat in one cycle leave the beat as entry 0.
    wire [7:0] base_count = clear ? 8'd0 : obs_count;
    wire [7:0] next_count = base_count + {7'd0, transfer};

    reg query_starting;     // cycle after the goal beat, before busy is seen

    always @(posedge clk) begin
        if (rst) begin
            obs_ready <= 1'b0;
            obs_count <= 8'd0;
            query_starting <= 1'b0;
            wr_en <= 1'b0;
        end else begin
            obs_ready <= ~busy & ~goal_taken & ~query_starting & ~next_count[7];
            obs_count <= next_count;
            query_starting <= goal_taken;
            wr_en <= transfer;
        end
    end

    // MACRO WRITE
    always @(posedge clk) begin
        if (transfer) begin
            wr_addr <= base_count[6:0];
            wr_data <= obs_data;
        end
    end

endmodule
