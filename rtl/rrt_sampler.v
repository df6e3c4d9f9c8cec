// Xorshift sampler with a goal-bias count for each tree.
module rrt_sampler (
    input  wire         clk,
    input  wire         rst,
    input  wire         load,           // query start: seed the generator, clear the counts
    input  wire [63:0]  seed,
    input  wire [7:0]   goal_bias,
    input  wire         request,        // pulse
    input  wire         tree,           // tree that samples
    output reg          done,           // pulse
    output reg          biased,         // sample is the other tree's root
    output reg  [111:0] sample
);

    localparam [63:0] SEED_ZERO = 64'h9E3779B97F4A7C15;

    reg  [63:0] state;
    reg  [7:0]  count_start;
    reg  [7:0]  count_goal;
    reg  [1:0]  draws;

    // ONE DRAW
    wire [63:0] mix0 = state ^ {state[50:0], 13'd0};
    wire [63:0] mix1 = mix0 ^ {7'd0, mix0[63:7]};
    wire [63:0] draw = mix1 ^ {mix1[46:0], 17'd0};

    // GOAL BIAS
    wire [7:0] count_now  = tree ? count_goal : count_start;
    wire [7:0] count_next = count_now + 8'd1;
    wire       bias_hit   = (goal_bias != 8'd0) && (count_next == goal_bias);

    always @(posedge clk) begin
        if (rst) begin
            state       <= SEED_ZERO;
            count_start <= 8'd0;
            count_goal  <= 8'd0;
            draws       <= 2'd0;
            done        <= 1'b0;
            biased      <= 1'b0;
        end else begin
            done <= 1'b0;

            if (load) begin
                state       <= (seed == 64'd0) ? SEED_ZERO : seed;
                count_start <= 8'd0;
                count_goal  <= 8'd0;
                draws       <= 2'd0;
            end else if (request) begin
                if (goal_bias != 8'd0) begin
                    if (tree)
                        count_goal <= bias_hit ? 8'd0 : count_next;
                    else
                        count_start <= bias_hit ? 8'd0 : count_next;
                end
                if (bias_hit) begin
                    biased <= 1'b1;
                    done   <= 1'b1;
                end else begin
                    biased <= 1'b0;
                    draws  <= 2'd2;
                end
            end else if (draws != 2'd0) begin
                state <= draw;
                draws <= draws - 2'd1;
                if (draws == 2'd2)
                    sample[63:0] <= draw;
                else begin
                    sample[111:64] <= draw[47:0];
                    done           <= 1'b1;
                end
            end
        end
    end

endmodule
