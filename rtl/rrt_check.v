// Collision check control: sphere loading, obstacle streaming, first hit and pair count.
module rrt_check #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_enable,
    input  wire         start,          // pulse; kinematics starts in the same cycle
    input  wire         abort,          // pulse; ends a check without done
    input  wire         hold,           // no sphere load may begin
    output wire         loading_now,
    input  wire [7:0]   obs_count,      // 1..128 while a check runs
    input  wire [255:0] sphere_r,
    input  wire         pass_ready,
    input  wire [3:0]   pass_index,
    output reg          pass_taken,
    output reg          fk_abort,
    output wire [11:0]  rf_raddr,       // read ports 4 and 5
    input  wire [31:0]  rf_rdata,
    output wire         obs_ce,
    output wire [6:0]   obs_addr,
    input  wire [63:0]  obs_rdata,
    output reg          done,
    output wire         busy,
    output reg          hit,
    output reg  [11:0]  pairs           // pairs tested by this check
);

    localparam PASSES  = 16 / LANES;
    localparam WORDS   = 3 * LANES;
    localparam LOADS   = (WORDS + 1) / 2;
    localparam DEPTH   = 7;

    // CONTROL STATE
    reg         running;
    reg         found;
    reg         ended;
    reg [4:0]   load_pass;             // next pass to load
    reg         loading;
    reg [3:0]   load_step;
    reg         load_capture;
    reg [3:0]   capture_step;
    reg         next_full;
    reg [4:0]   next_pass;
    reg         streaming;
    reg [4:0]   stream_pass;
    reg [7:0]   slot;
    reg [11:0]  issued;
    reg         switch_pending;

    // LANE CLOCK
    wire lane_clk;

    rrt_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (running | start),
        .scan_enable (scan_enable),
        .gclk        (lane_clk)
    );

    assign busy        = running;
    assign loading_now = loading || load_capture;

    // SPHERE REGISTERS
    reg [16*WORDS-1:0] next_centre;
    reg [16*LANES-1:0] next_radius;
    reg [16*WORDS-1:0] active_centre;
    reg [16*LANES-1:0] active_radius;

    // SPHERE LOADING
    wire load_begin = running && !found && !loading && !next_full && !load_capture && !hold &&
                      pass_ready && (pass_index == load_pass[3:0]) && (load_pass < PASSES);
    wire load_active = load_begin || loading;
    wire [3:0] load_index = load_begin ? 4'd0 : load_step;

    assign rf_raddr[5:0]  = 6'd33 + {1'b0, load_index, 1'b0};
    assign rf_raddr[11:6] = 6'd33 + {1'b0, load_index, 1'b1};

    // OBSTACLE ISSUE
    wire last_slot   = (slot == obs_count - 8'd1);
    wire issue       = running && streaming && !found;
    wire stream_idle = !streaming || (issue && last_slot);
    wire take_next   = running && !found && next_full && stream_idle;

    assign obs_ce   = issue;
    assign obs_addr = slot[6:0];

    // TAG PIPELINE
    reg [DEPTH-1:0] tag_valid;
    reg [11:0]      tag_pairs [0:DEPTH-1];

    integer stage;

    always @(posedge lane_clk) begin
        tag_pairs[0] <= issued + LANES;
        for (stage = 1; stage < DEPTH; stage = stage + 1) begin
            tag_pairs[stage] <= tag_pairs[stage - 1];
        end
    end

    // Slots still in flight behind a hit are dropped, so a check can follow at once.
    wire first_hit;

    always @(posedge clk) begin
        if (rst || first_hit || abort)
            tag_valid <= {DEPTH{1'b0}};
        else
            tag_valid <= {tag_valid[DEPTH-2:0], issue};
    end

    // LANES
    wire [LANES-1:0] lane_hit;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            rrt_collision_lane u_lane (
                .clk      (lane_clk),
                .sphere_x (active_centre[48*lane +: 16]),
                .sphere_y (active_centre[48*lane + 16 +: 16]),
                .sphere_z (active_centre[48*lane + 32 +: 16]),
                .sphere_r (active_radius[16*lane +: 16]),
                .obstacle (obs_rdata),
                .hit      (lane_hit[lane])
            );
        end
    endgenerate

    assign first_hit = running && !found && tag_valid[DEPTH-1] && (|lane_hit);

    // SPHERE CAPTURE
    integer word;

    always @(posedge lane_clk) begin
        if (load_capture) begin
            for (word = 0; word < WORDS; word = word + 1) begin
                if (word == 2 * capture_step)
                    next_centre[16*word +: 16] <= rf_rdata[15:0];
                if (word == 2 * capture_step + 1)
                    next_centre[16*word +: 16] <= rf_rdata[31:16];
            end
        end

        if (load_begin) begin
            for (word = 0; word < LANES; word = word + 1) begin
                next_radius[16*word +: 16] <= sphere_r[16*(LANES*load_pass[3:0] + word) +: 16];
            end
        end

        if (switch_pending) begin
            active_centre <= next_centre;
            active_radius <= next_radius;
        end
    end

    // SEQUENCING
    always @(posedge clk) begin
        if (rst) begin
            running        <= 1'b0;
            found          <= 1'b0;
            ended          <= 1'b0;
            load_pass      <= 5'd0;
            loading        <= 1'b0;
            load_step      <= 4'd0;
            load_capture   <= 1'b0;
            capture_step   <= 4'd0;
            next_full      <= 1'b0;
            next_pass      <= 5'd0;
            streaming      <= 1'b0;
            stream_pass    <= 5'd0;
            slot           <= 8'd0;
            issued         <= 12'd0;
            switch_pending <= 1'b0;
            pass_taken     <= 1'b0;
            fk_abort       <= 1'b0;
            done           <= 1'b0;
            hit            <= 1'b0;
            pairs          <= 12'd0;
        end else begin
            pass_taken     <= 1'b0;
            fk_abort       <= 1'b0;
            done           <= 1'b0;
            switch_pending <= 1'b0;

            if (start) begin
                running   <= 1'b1;
                found     <= 1'b0;
                ended     <= 1'b0;
                load_pass <= 5'd0;
                loading   <= 1'b0;
                next_full <= 1'b0;
                streaming <= 1'b0;
                slot      <= 8'd0;
                issued    <= 12'd0;
                hit       <= 1'b0;
                pairs     <= 12'd0;
            end

            // next pass's spheres, two words a cycle
            if (load_active) begin
                if (load_index == LOADS - 1) begin
                    loading <= 1'b0;
                end else begin
                    loading   <= 1'b1;
                    load_step <= load_index + 4'd1;
                end
            end

            load_capture <= load_active && !found && !first_hit;
            capture_step <= load_index;

            if (load_capture && capture_step == LOADS - 1 && !found && !first_hit) begin
                next_full  <= 1'b1;
                next_pass  <= load_pass;
                load_pass  <= load_pass + 5'd1;
                pass_taken <= 1'b1;
            end

            // one obstacle slot a cycle for all lanes
            if (issue) begin
                issued <= issued + LANES;
                slot   <= slot + 8'd1;
            end

            if (take_next) begin
                next_full      <= 1'b0;
                streaming      <= 1'b1;
                stream_pass    <= next_pass;
                slot           <= 8'd0;
                switch_pending <= 1'b1;
            end else if (issue && last_slot) begin
                streaming <= 1'b0;
                if (stream_pass == PASSES - 1)
                    ended <= 1'b1;
            end

            // first hit ends the check
            if (first_hit) begin
                found     <= 1'b1;
                streaming <= 1'b0;
                loading   <= 1'b0;
                next_full <= 1'b0;
                hit       <= 1'b1;
                pairs     <= tag_pairs[DEPTH-1];
                fk_abort  <= 1'b1;
            end

            if (abort) begin
                running   <= 1'b0;
                found     <= 1'b0;
                ended     <= 1'b0;
                streaming <= 1'b0;
                loading   <= 1'b0;
                next_full <= 1'b0;
            end else if (first_hit) begin
                running <= 1'b0;
                done    <= 1'b1;
            end else if (running && ended && tag_valid == {DEPTH{1'b0}}) begin
                running <= 1'b0;
                done    <= 1'b1;
                pairs   <= issued;
            end
        end
    end

    // START CHECK
    // A check starts only when no check runs and no slot is in flight, so no
    // slot of the last one can count toward the new one.
    always @(posedge clk) begin
        if (!rst && start)
            assert (!running && tag_valid == {DEPTH{1'b0}});
    end

endmodule
