// Task port stage that pairs start and goal beats into queries.
module rrt_task_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         task_valid,
    output reg          task_ready,
    input  wire [127:0] task_data,
    input  wire         run_enable,
    input  wire         busy,
    input  wire         done,
    output reg          query_start,
    output wire         goal_taken,
    output reg  [111:0] start_cfg,
    output reg  [111:0] goal_cfg,
    output reg          dropped
);

    // BEAT DECODE
    wire transfer = task_valid & task_ready;
    wire is_goal = task_data[112];
    wire start_taken = transfer & ~is_goal;
    wire goal_beat = transfer & is_goal;

    reg         start_held;
    reg [111:0] held_start;     // start beat waiting for its goal

    assign goal_taken = goal_beat & start_held;

    // CONTROL
    // busy may rise as late as the cycle after query_start, so the goal beat
    // and query_start both hold the next ready low to close that gap.
    always @(posedge clk) begin
        if (rst) begin
            task_ready <= 1'b0;
            start_held <= 1'b0;
            query_start <= 1'b0;
            dropped <= 1'b0;
        end else begin
            task_ready <= run_enable & ~busy & ~done & ~goal_taken & ~query_start;
            query_start <= goal_taken;
            dropped <= goal_beat & ~start_held;
            if (start_taken) begin
                start_held <= 1'b1;
            end else if (goal_taken) begin
                start_held <= 1'b0;
            end
        end
    end

    // CONFIGURATIONS
    always @(posedge clk) begin
        if (start_taken) begin
            held_start <= task_data[111:0];
        end
    end

    always @(posedge clk) begin
        if (goal_taken) begin
            start_cfg <= held_start;
            goal_cfg <= task_data[111:0];
        end
    end

endmodule
