// Query control: roots, extend and connect iterations, node and bucket writes, path walk.
module rrt_sequencer (
    input  wire          clk,
    input  wire          rst,

    // task and scene
    input  wire          query_start,
    input  wire [111:0]  start_cfg,
    input  wire [111:0]  goal_cfg,
    input  wire [15:0]   iter_limit,
    input  wire [7:0]    obs_count,

    // sampler
    output reg           sampler_load,
    output reg           sampler_request,
    output wire          sampler_tree,
    input  wire          sampler_done,
    input  wire          sampler_biased,
    input  wire [111:0]  sample,

    // search
    output reg           nn_start,
    output wire          nn_key_direct,
    output reg           nn_tree,
    output wire [9:0]    nn_node_count,
    output wire [255:0]  nn_occupied,
    input  wire          nn_done,
    input  wire [8:0]    nn_nearest,
    input  wire          nn_hash_ce,
    input  wire [7:0]    nn_hash_addr,
    input  wire [1:0]    nn_node_ce,
    input  wire [15:0]   nn_node_addr,

    // step
    output reg           step_start,
    output reg           step_copy,
    output reg  [5:0]    step_node_base,
    input  wire          step_done,
    input  wire          step_zero,
    input  wire          step_reaches,
    input  wire          step_in_limits,
    input  wire [111:0]  q_config,

    // step of the next extend, prepared during the current check
    output reg           ahead_step_start,
    output reg  [111:0]  ahead_key,
    output reg  [111:0]  ahead_node,
    input  wire          ahead_step_done,
    input  wire          ahead_zero,
    input  wire          ahead_in_limits,
    input  wire [111:0]  ahead_q,

    // kinematics and collision
    output reg           fk_start,
    output reg           fk_abort,
    input  wire          fk_busy,
    output reg           check_start,
    output reg           check_abort,
    input  wire          check_busy,
    input  wire          check_hit_now,     // first hit seen, ahead of done
    output reg           check_hold,        // keeps the check off ports 4 and 5
    input  wire          check_loading,
    input  wire          check_done,
    input  wire          check_hit,
    input  wire [11:0]   check_pairs,

    // register file write port 2
    output wire          rf_we,
    output wire [5:0]    rf_waddr,
    output wire [15:0]   rf_wdata,
    output wire          searching,
    output wire          stepping,

    // tree macros: node macro k of tree t at index 2t+k, hash macro of tree t at index t
    output reg  [3:0]    node_ce,
    output reg  [3:0]    node_we,
    output reg  [31:0]   node_addr,
    output reg  [255:0]  node_wdata,     // tree t at [128t+127:128t]
    input  wire [511:0]  node_rdata,
    output reg  [1:0]    hash_ce,
    output reg  [1:0]    hash_we,
    output reg  [15:0]   hash_addr,
    output reg  [63:0]   hash_wdata,
    input  wire [127:0]  hash_rdata,

    // path output
    output reg           beat_valid,
    output reg  [127:0]  beat_data,
    input  wire          beat_space,
    input  wire          path_empty,

    // status
    output wire          busy,
    output reg           query_end,
    output reg  [2:0]    outcome,
    output reg  [10:0]   path_length,
    output reg  [16:0]   iterations,
    output wire [9:0]    nodes_start,
    output wire [9:0]    nodes_goal,
    output reg  [31:0]   pairs
);

    // OUTCOMES
    localparam [2:0] OUT_PATH      = 3'd1;
    localparam [2:0] OUT_TREE_FULL = 3'd2;
    localparam [2:0] OUT_LIMIT     = 3'd3;
    localparam [2:0] OUT_INVALID   = 3'd4;

    // REGISTER-FILE BASES
    localparam [5:0] BASE_T = 6'd0;
    localparam [5:0] BASE_M = 6'd7;
    localparam [5:0] BASE_Q = 6'd14;

    // STATES
    localparam [5:0] S_IDLE           = 6'd0;
    localparam [5:0] S_ROOT_WRITE     = 6'd1;
    localparam [5:0] S_ROOT_LOAD      = 6'd2;
    localparam [5:0] S_ROOT_CHECKED   = 6'd4;
    localparam [5:0] S_ROOT_HASH      = 6'd5;
    localparam [5:0] S_ITER           = 6'd6;
    localparam [5:0] S_SAMPLE_WAIT    = 6'd7;
    localparam [5:0] S_EXT_NEAREST    = 6'd9;
    localparam [5:0] S_EXT_STEPPED    = 6'd11;
    localparam [5:0] S_EXT_VALID      = 6'd12;
    localparam [5:0] S_EXT_INSERTED   = 6'd13;
    localparam [5:0] S_CONN_NEAREST   = 6'd15;
    localparam [5:0] S_CONN_STEP      = 6'd16;
    localparam [5:0] S_CONN_STEPPED   = 6'd17;
    localparam [5:0] S_CONN_VALID     = 6'd18;
    localparam [5:0] S_CONN_INSERTED  = 6'd19;
    localparam [5:0] S_ITER_END       = 6'd20;
    localparam [5:0] S_JOIN           = 6'd21;
    localparam [5:0] S_GOAL_READ      = 6'd22;
    localparam [5:0] S_GOAL_PUSH      = 6'd23;
    localparam [5:0] S_POP_READ       = 6'd24;
    localparam [5:0] S_POP_WORD       = 6'd25;
    localparam [5:0] S_POP_NODE       = 6'd26;
    localparam [5:0] S_POP_CAPTURE    = 6'd27;
    localparam [5:0] S_POP_BEAT       = 6'd28;
    localparam [5:0] S_START_READ     = 6'd29;
    localparam [5:0] S_START_CAPTURE  = 6'd30;
    localparam [5:0] S_START_BEAT     = 6'd31;
    localparam [5:0] S_DRAIN          = 6'd32;
    localparam [5:0] S_END            = 6'd33;
    localparam [5:0] S_CFG_WRITE      = 6'd34;
    localparam [5:0] S_NODE_READ      = 6'd35;
    localparam [5:0] S_NODE_CAPTURE   = 6'd36;
    localparam [5:0] S_VALIDATE       = 6'd37;
    localparam [5:0] S_CHECK_WAIT     = 6'd38;
    localparam [5:0] S_FK_WAIT        = 6'd39;
    localparam [5:0] S_INSERT         = 6'd40;
    localparam [5:0] S_INSERT_MERGE   = 6'd41;
    localparam [5:0] S_INSERT_DONE    = 6'd42;
    localparam [5:0] S_SEARCH_WAIT    = 6'd43;
    localparam [5:0] S_STEP_WAIT      = 6'd44;
    localparam [5:0] S_ABORT          = 6'd45;
    localparam [5:0] S_ABORT_WAIT     = 6'd46;
    localparam [5:0] S_PREPARED       = 6'd47;
    localparam [5:0] S_AHEAD_WAIT     = 6'd48;
    localparam [5:0] S_AHEAD_GO       = 6'd49;

    // PREPARED EXTEND PHASES
    localparam [2:0] AHEAD_IDLE    = 3'd0;
    localparam [2:0] AHEAD_KEY     = 3'd1;
    localparam [2:0] AHEAD_SEARCH  = 3'd2;
    localparam [2:0] AHEAD_LOAD    = 3'd3;
    localparam [2:0] AHEAD_CAPTURE = 3'd4;
    localparam [2:0] AHEAD_STEP    = 3'd5;
    localparam [2:0] AHEAD_READY   = 3'd6;

    reg [5:0]   state;
    reg [5:0]   return_state;
    reg [5:0]   after_write;

    // QUERY STATE
    reg          active_tree;           // tree A: 0 start, 1 goal
    reg          root_goal;             // which root is being validated
    reg  [9:0]   count_start;
    reg  [9:0]   count_goal;
    reg  [255:0] occupied_start;
    reg  [255:0] occupied_goal;
    reg  [8:0]   index_n;
    reg  [8:0]   index_qa;
    reg  [8:0]   index_m;
    reg  [8:0]   index_walk;
    reg          valid;
    reg          check_hit_q;
    reg          early_check;           // kinematics and check started during the step
    reg  [2:0]   step_cycles;
    reg          then_search;           // start the search two joints before the key is written
    reg          then_step;             // start the step as the node is written
    reg          search_active;
    reg  [2:0]   step_reads;
    reg          step_watch;            // a step that may start its own check
    reg  [5:0]   abort_next;

    // NEXT CONNECT STEP, RUN DURING THE CURRENT CHECK
    reg  [111:0] q_hold;                // Q under validation
    reg          next_step;             // the next step has been started
    reg          next_step_done;
    reg          next_fk;               // kinematics of the next step started
    reg          hit_seen;
    reg  [3:0]   fk_age;
    reg  [3:0]   hold_count;

    // FIRST CONNECT STEP, RUN DURING THE EXTEND'S CHECK
    reg          preparing;
    reg          connect_ready;         // search, node load and step done for the connect
    reg          connect_first;
    reg          check_over;            // done seen, possibly while preparing
    reg          check_next;            // next connect check started at the last one's end

    // NEXT EXTEND, PREPARED ON TREE B DURING THE CURRENT CHECK
    reg  [2:0]   ahead_phase;
    reg          ahead_tree;            // tree of the next extend
    reg  [8:0]   ahead_index;           // its nearest node
    reg          ahead_redo;            // tree B grew since the search began
    reg          search_ahead;          // the running search is the prepared one
    reg          step_busy;

    // NEXT SAMPLE, DRAWN WHILE THE CURRENT ONE IS USED
    reg          draw_tree;
    reg          draw_pending;
    reg          draw_ready;

    // SUBROUTINE ARGUMENTS
    reg  [111:0] cfg_stage;
    reg  [8:0]   parent_stage;
    reg  [5:0]   write_base;
    reg  [2:0]   write_joint;
    reg          access_tree;
    reg  [8:0]   access_index;
    reg  [8:0]   insert_parent;
    reg  [7:0]   insert_bucket;
    reg          insert_fresh;
    reg  [8:0]   new_index;

    // PATH STACK
    reg  [53:0]  stack_word;
    reg  [2:0]   stack_fill;
    reg  [6:0]   stack_pointer;
    reg  [2:0]   stack_top_fill;
    reg          stack_top;
    reg  [53:0]  pop_word;
    reg  [2:0]   pop_slot;
    reg  [111:0] beat_stage;
    reg          beat_last;

    assign busy          = (state != S_IDLE) || query_start || query_end;
    assign sampler_tree  = draw_tree;
    assign nodes_start   = count_start;
    assign nodes_goal    = count_goal;
    assign nn_node_count = nn_tree ? count_goal : count_start;
    assign nn_occupied   = nn_tree ? occupied_goal : occupied_start;
    assign searching     = search_active && !search_ahead;
    assign nn_key_direct = search_ahead;
    assign stepping      = step_start || (step_reads != 3'd0);

    // CONFIGURATION WRITES THROUGH PORT 2
    assign rf_we    = (state == S_CFG_WRITE) || (state == S_AHEAD_GO);
    assign rf_waddr = write_base + {3'd0, write_joint};
    assign rf_wdata = cfg_stage[16*write_joint +: 16];

    // BUCKETS
    wire [7:0]   start_bucket = {start_cfg[15:13], start_cfg[31:29], start_cfg[47:46]};
    wire [7:0]   goal_bucket  = {goal_cfg[15:13], goal_cfg[31:29], goal_cfg[47:46]};
    wire [7:0]   q_bucket     = {q_hold[15:13], q_hold[31:29], q_hold[47:46]};
    wire [255:0] access_occ   = access_tree ? occupied_goal : occupied_start;
    wire [9:0]   access_count = access_tree ? count_goal : count_start;

    // PREPARED EXTEND
    // The search and the node load of the prepared extend own tree B's macros,
    // and the sequencer's own macro states wait for them.
    wire macros_taken  = search_active || (ahead_phase == AHEAD_LOAD);
    wire ahead_ready   = (ahead_phase == AHEAD_READY) && !ahead_redo;
    wire ahead_checked = ahead_ready && !ahead_zero && ahead_in_limits;
    wire step_running  = step_start || step_busy;
    wire limit_reached = (iterations == {iter_limit == 16'd0, iter_limit});
    wire check_lost    = (check_done && check_hit) || (check_over && check_hit_q && !check_start);

    // The extend's kinematics is done once its last pass is taken, so the
    // connect's search, node load and step can use the ports while the check
    // streams its last passes.
    wire connect_go = (state == S_CHECK_WAIT) && (after_write == S_EXT_VALID) && !connect_ready &&
                      !hit_seen && !check_hit_now && !check_over && !check_done && check_busy &&
                      !fk_busy && !fk_start && !macros_taken;

    wire ahead_go = (ahead_phase == AHEAD_KEY) && draw_ready && !search_active && !connect_go &&
                    ((state == S_CHECK_WAIT) || (state == S_AHEAD_WAIT));

    // NODE READ DATA
    wire [127:0] access_node_word = node_rdata[128*{access_tree, access_index[0]} +: 128];
    wire [127:0] ahead_node_word  = node_rdata[128*{ahead_tree, ahead_index[0]} +: 128];
    wire [127:0] goal_node_word   = node_rdata[128*{1'b1, index_walk[0]} +: 128];
    wire [127:0] start_node_word  = node_rdata[128*{1'b0, index_walk[0]} +: 128];
    wire [63:0]  access_hash_word = access_tree ? hash_rdata[127:64] : hash_rdata[63:0];

    // BUCKET MERGE
    wire [2:0] merge_count   = access_hash_word[56:54];
    wire [2:0] merge_pointer = access_hash_word[59:57];
    wire       merge_full    = (merge_count >= 3'd6);
    wire [2:0] merge_slot    = merge_full ? merge_pointer : merge_count;

    wire [63:0] merged_word;
    wire [2:0]  merged_pointer = merge_full ? ((merge_pointer == 3'd5) ? 3'd0 : merge_pointer + 3'd1) : merge_pointer;
    wire [2:0]  merged_count   = merge_full ? merge_count : merge_count + 3'd1;

    genvar word_slot;
    generate
        for (word_slot = 0; word_slot < 6; word_slot = word_slot + 1) begin : g_merge
            assign merged_word[9*word_slot +: 9] = (merge_slot == word_slot) ? new_index : access_hash_word[9*word_slot +: 9];
        end
    endgenerate

    assign merged_word[63:54] = {4'd0, merged_pointer, merged_count};

    // STACK PACKING
    wire [53:0] stack_word_next;

    generate
        for (word_slot = 0; word_slot < 6; word_slot = word_slot + 1) begin : g_stack
            assign stack_word_next[9*word_slot +: 9] = (stack_fill == word_slot) ? index_walk : stack_word[9*word_slot +: 9];
        end
    endgenerate

    wire [8:0]   pop_index          = pop_word[9*pop_slot +: 9];
    wire [127:0] goal_node_word_pop = node_rdata[128*{1'b1, pop_index[0]} +: 128];

    // MACRO PORTS
    // Every macro of a kind shares one address bus, and the chip enables pick
    // the macro, so no port is written through a variable index.
    reg        node_access;
    reg        node_write;
    reg  [1:0] node_select;
    reg  [7:0] node_address;
    reg        hash_access;
    reg        hash_write;
    reg        hash_select;
    reg  [7:0] hash_address;

    always @(*) begin
        node_access  = 1'b0;
        node_write   = 1'b0;
        node_select  = 2'd0;
        node_address = 8'd0;
        hash_access  = 1'b0;
        hash_write   = 1'b0;
        hash_select  = 1'b0;
        hash_address = 8'd0;
        hash_wdata   = merged_word;

        case (state)
            S_ROOT_HASH: begin
                hash_wdata   = {7'd0, 3'd1, 54'd0};
            end

            S_NODE_READ: begin
                node_access  = 1'b1;
                node_select  = {access_tree, access_index[0]};
                node_address = access_index[8:1];
            end

            S_INSERT: begin
                node_access  = 1'b1;
                node_write   = 1'b1;
                node_select  = {access_tree, access_count[0]};
                node_address = access_count[8:1];
                hash_access  = 1'b1;
                hash_write   = !access_occ[q_bucket];
                hash_select  = access_tree;
                hash_address = q_bucket;
                hash_wdata   = {7'd0, 3'd1, 45'd0, access_count[8:0]};
            end

            S_INSERT_MERGE: begin
                hash_access  = 1'b1;
                hash_write   = 1'b1;
                hash_select  = access_tree;
                hash_address = insert_bucket;
                hash_wdata   = merged_word;
            end

            S_GOAL_READ: begin
                node_access  = 1'b1;
                node_select  = {1'b1, index_walk[0]};
                node_address = index_walk[8:1];
            end

            S_GOAL_PUSH: begin
                hash_access  = (stack_fill == 3'd5) || (index_walk == 9'd0);
                hash_write   = 1'b1;
                hash_select  = 1'b1;
                hash_address = {1'b0, stack_pointer};
                hash_wdata   = {10'd0, stack_word_next};
            end

            S_POP_READ: begin
                hash_access  = 1'b1;
                hash_select  = 1'b1;
                hash_address = {1'b0, stack_pointer - 7'd1};
            end

            S_POP_NODE: begin
                node_access  = 1'b1;
                node_select  = {1'b1, pop_index[0]};
                node_address = pop_index[8:1];
            end

            S_START_READ, S_START_BEAT: begin
                node_access  = 1'b1;
                node_select  = {1'b0, index_walk[0]};
                node_address = index_walk[8:1];
            end

            default: begin
            end
        endcase
    end

    wire [3:0] node_onehot  = {node_select == 2'd3, node_select == 2'd2, node_select == 2'd1, node_select == 2'd0};
    wire [1:0] hash_onehot  = {hash_select, !hash_select};
    wire [1:0] ahead_select = {ahead_tree, ahead_index[0]};
    wire [3:0] ahead_onehot = {ahead_select == 2'd3, ahead_select == 2'd2, ahead_select == 2'd1, ahead_select == 2'd0};

    always @(*) begin
        if (search_active) begin
            node_ce    = nn_tree ? {nn_node_ce, 2'b00} : {2'b00, nn_node_ce};
            node_we    = 4'd0;
            node_addr  = {nn_node_addr, nn_node_addr};
            hash_ce    = nn_tree ? {nn_hash_ce, 1'b0} : {1'b0, nn_hash_ce};
            hash_we    = 2'd0;
            hash_addr  = {nn_hash_addr, nn_hash_addr};
        end else if (ahead_phase == AHEAD_LOAD) begin
            node_ce    = ahead_onehot;
            node_we    = 4'd0;
            node_addr  = {4{ahead_index[8:1]}};
            hash_ce    = 2'd0;
            hash_we    = 2'd0;
            hash_addr  = 16'd0;
        end else if (state == S_ROOT_WRITE) begin
            node_ce    = 4'b0101;
            node_we    = 4'b0101;
            node_addr  = 32'd0;
            hash_ce    = 2'd0;
            hash_we    = 2'd0;
            hash_addr  = 16'd0;
        end else if (state == S_ROOT_HASH) begin
            node_ce    = 4'd0;
            node_we    = 4'd0;
            node_addr  = 32'd0;
            hash_ce    = 2'b11;
            hash_we    = 2'b11;
            hash_addr  = {goal_bucket, start_bucket};
        end else begin
            node_ce    = node_access ? node_onehot : 4'd0;
            node_we    = node_write ? node_onehot : 4'd0;
            node_addr  = {4{node_address}};
            hash_ce    = hash_access ? hash_onehot : 2'd0;
            hash_we    = hash_write ? hash_onehot : 2'd0;
            hash_addr  = {2{hash_address}};
        end

        if (state == S_ROOT_WRITE)
            node_wdata = {16'd0, goal_cfg, 16'd0, start_cfg};
        else
            node_wdata = {2{7'd0, insert_parent, q_hold}};
    end

    // OCCUPIED VECTORS
    wire       occupied_clear = rst || (state == S_IDLE && query_start);
    wire       root_mark      = (state == S_ROOT_HASH);
    wire       insert_mark    = (state == S_INSERT_DONE);
    integer    bucket;

    always @(posedge clk) begin
        for (bucket = 0; bucket < 256; bucket = bucket + 1) begin
            if (occupied_clear)
                occupied_start[bucket] <= 1'b0;
            else if ((root_mark && start_bucket == bucket) || (insert_mark && !access_tree && insert_bucket == bucket))
                occupied_start[bucket] <= 1'b1;

            if (occupied_clear)
                occupied_goal[bucket] <= 1'b0;
            else if ((root_mark && goal_bucket == bucket) || (insert_mark && access_tree && insert_bucket == bucket))
                occupied_goal[bucket] <= 1'b1;
        end
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            state           <= S_IDLE;
            return_state    <= S_IDLE;
            after_write     <= S_IDLE;
            active_tree     <= 1'b0;
            root_goal       <= 1'b0;
            count_start     <= 10'd0;
            count_goal      <= 10'd0;
            sampler_load    <= 1'b0;
            sampler_request <= 1'b0;
            nn_start        <= 1'b0;
            nn_tree         <= 1'b0;
            step_start      <= 1'b0;
            step_copy       <= 1'b0;
            step_node_base  <= BASE_M;
            fk_start        <= 1'b0;
            fk_abort        <= 1'b0;
            check_start     <= 1'b0;
            check_abort     <= 1'b0;
            early_check     <= 1'b0;
            step_cycles     <= 3'd0;
            then_search     <= 1'b0;
            then_step       <= 1'b0;
            search_active   <= 1'b0;
            step_reads      <= 3'd0;
            step_watch      <= 1'b0;
            next_step       <= 1'b0;
            next_step_done  <= 1'b0;
            next_fk         <= 1'b0;
            hit_seen        <= 1'b0;
            fk_age          <= 4'd0;
            hold_count      <= 4'd0;
            check_hold      <= 1'b0;
            abort_next      <= S_IDLE;
            beat_valid      <= 1'b0;
            query_end       <= 1'b0;
            outcome         <= 3'd0;
            path_length     <= 11'd0;
            iterations      <= 17'd0;
            pairs           <= 32'd0;
            write_joint     <= 3'd0;
            stack_fill      <= 3'd0;
            stack_pointer   <= 7'd0;
            stack_top       <= 1'b0;
            valid           <= 1'b0;
            check_hit_q     <= 1'b0;
            preparing       <= 1'b0;
            connect_ready   <= 1'b0;
            connect_first   <= 1'b0;
            check_over      <= 1'b0;
            check_next      <= 1'b0;
            draw_tree       <= 1'b0;
            draw_pending    <= 1'b0;
            draw_ready      <= 1'b0;
            ahead_phase     <= AHEAD_IDLE;
            ahead_tree      <= 1'b0;
            ahead_redo      <= 1'b0;
            ahead_step_start <= 1'b0;
            search_ahead    <= 1'b0;
            step_busy       <= 1'b0;
        end else begin
            sampler_load    <= 1'b0;
            sampler_request <= 1'b0;
            nn_start        <= 1'b0;
            step_start      <= 1'b0;
            ahead_step_start <= 1'b0;
            fk_start        <= 1'b0;
            fk_abort        <= 1'b0;
            check_start     <= 1'b0;
            check_abort     <= 1'b0;
            beat_valid      <= 1'b0;
            query_end       <= 1'b0;

            if (fk_start)
                fk_age <= 4'd0;
            else if (fk_age != 4'd15)
                fk_age <= fk_age + 4'd1;

            if (check_hit_now)
                hit_seen <= 1'b1;

            if (step_start)
                step_reads <= 3'd6;
            else if (step_reads != 3'd0)
                step_reads <= step_reads - 3'd1;

            if (step_start)
                step_cycles <= 3'd1;
            else if (step_cycles != 3'd7)
                step_cycles <= step_cycles + 3'd1;

            if (nn_done) begin
                search_active <= 1'b0;
                search_ahead  <= 1'b0;
            end

            if (step_start)
                step_busy <= 1'b1;
            else if (step_done)
                step_busy <= 1'b0;

            // The step writes joint j of Q six cycles after reading it, and the
            // kinematics reads joint j two cycles after its start, so a start
            // five cycles into the step never reads a stale angle.
            if (step_watch && !step_start && step_cycles >= 3'd4 && !preparing && obs_count != 8'd0 &&
                !fk_busy && !check_busy) begin
                fk_start    <= 1'b1;
                check_start <= 1'b1;
                early_check <= 1'b1;
                step_watch  <= 1'b0;
            end else if (step_done) begin
                step_watch <= 1'b0;
            end

            if (sampler_done && draw_pending) begin
                draw_pending <= 1'b0;
                draw_ready   <= 1'b1;
            end

            if (check_start) begin
                check_over <= 1'b0;
            end else if (check_done) begin
                check_over  <= 1'b1;
                check_hit_q <= check_hit;
                pairs       <= pairs + {20'd0, check_pairs};
            end

            if (next_step && step_done)
                next_step_done <= 1'b1;

            // The check waits while the early step reads ports 4 and 5, and
            // a hold whose step never started is dropped with the check.
            if (check_hold && next_step) begin
                if (hold_count == 4'd0)
                    check_hold <= 1'b0;
                else
                    hold_count <= hold_count - 4'd1;
            end else if (check_hold && state != S_CHECK_WAIT) begin
                check_hold <= 1'b0;
            end

            // PREPARED EXTEND
            // Begun in each check of an iteration for the next one, and searched again
            // after every insert into its tree. The key is taken only once the draw
            // requested at this iteration's start is complete.
            case (ahead_phase)
                AHEAD_IDLE: begin
                    if (state == S_CHECK_WAIT && after_write != S_ROOT_CHECKED) begin
                        ahead_tree  <= !active_tree;
                        ahead_phase <= AHEAD_KEY;
                    end
                end

                AHEAD_KEY: begin
                    if (ahead_go) begin
                        ahead_key     <= !sampler_biased ? sample : ahead_tree ? start_cfg : goal_cfg;
                        nn_start      <= 1'b1;
                        nn_tree       <= ahead_tree;
                        search_active <= 1'b1;
                        search_ahead  <= 1'b1;
                        ahead_redo    <= 1'b0;
                        ahead_phase   <= AHEAD_SEARCH;
                    end
                end

                AHEAD_SEARCH: begin
                    if (nn_done) begin
                        ahead_index <= nn_nearest;
                        ahead_phase <= AHEAD_LOAD;
                    end
                end

                AHEAD_LOAD: begin
                    ahead_phase <= AHEAD_CAPTURE;
                end

                AHEAD_CAPTURE: begin
                    ahead_node       <= ahead_node_word[111:0];
                    ahead_step_start <= 1'b1;
                    ahead_phase      <= AHEAD_STEP;
                end

                AHEAD_STEP: begin
                    if (ahead_step_done)
                        ahead_phase <= ahead_redo ? AHEAD_KEY : AHEAD_READY;
                end

                default: begin
                    if (ahead_redo)
                        ahead_phase <= AHEAD_KEY;
                end
            endcase

            case (state)
                S_IDLE: begin
                    if (query_start) begin
                        state          <= S_ROOT_WRITE;
                        active_tree    <= 1'b0;
                        root_goal      <= 1'b0;
                        count_start    <= 10'd0;
                        count_goal     <= 10'd0;
                        outcome        <= 3'd0;
                        path_length    <= 11'd0;
                        iterations     <= 17'd0;
                        pairs          <= 32'd0;
                        sampler_load   <= 1'b1;
                        draw_pending   <= 1'b0;
                        draw_ready     <= 1'b0;
                    end
                end

                // ROOTS
                S_ROOT_WRITE: begin
                    count_start <= 10'd1;
                    count_goal  <= 10'd1;
                    state       <= S_ROOT_LOAD;
                end

                S_ROOT_LOAD: begin
                    cfg_stage      <= root_goal ? goal_cfg : start_cfg;
                    write_base     <= BASE_M;
                    write_joint    <= 3'd0;
                    then_step      <= 1'b1;
                    step_copy      <= 1'b1;
                    step_node_base <= BASE_M;
                    return_state   <= S_VALIDATE;
                    after_write    <= S_ROOT_CHECKED;
                    state          <= S_CFG_WRITE;
                end

                S_ROOT_CHECKED: begin
                    if (!valid) begin
                        outcome <= OUT_INVALID;
                        state   <= S_END;
                    end else if (!root_goal) begin
                        root_goal <= 1'b1;
                        state     <= S_ROOT_LOAD;
                    end else begin
                        state <= S_ROOT_HASH;
                    end
                end

                S_ROOT_HASH: begin
                    state <= S_ITER;
                end

                // EXTEND
                // First iteration of a query; the later ones come from S_ITER_END
                // with their draw already requested.
                S_ITER: begin
                    connect_ready   <= 1'b0;
                    iterations      <= iterations + 17'd1;
                    sampler_request <= 1'b1;
                    draw_tree       <= active_tree;
                    draw_pending    <= 1'b1;
                    state           <= S_SAMPLE_WAIT;
                end

                // The next iteration's draw is requested as soon as this one is
                // taken. Each iteration still draws once, in order, for its own tree.
                S_SAMPLE_WAIT: begin
                    if (draw_ready) begin
                        draw_ready      <= 1'b0;
                        sampler_request <= 1'b1;
                        draw_tree       <= !active_tree;
                        draw_pending    <= 1'b1;
                        write_base      <= BASE_T;
                        write_joint     <= 3'd0;
                        then_search     <= 1'b1;
                        nn_tree         <= active_tree;
                        return_state    <= S_EXT_NEAREST;
                        if (sampler_biased) begin
                            access_tree  <= !active_tree;
                            access_index <= 9'd0;
                            state        <= S_NODE_READ;
                        end else begin
                            cfg_stage <= sample;
                            state     <= S_CFG_WRITE;
                        end
                    end
                end

                S_EXT_NEAREST: begin
                    index_n        <= nn_nearest;
                    access_tree    <= active_tree;
                    access_index   <= nn_nearest;
                    write_base     <= BASE_M;
                    write_joint    <= 3'd0;
                    then_step      <= 1'b1;
                    step_copy      <= 1'b0;
                    step_node_base <= BASE_M;
                    return_state   <= S_EXT_STEPPED;
                    state          <= S_NODE_READ;
                end

                S_EXT_STEPPED: begin
                    if (step_zero) begin
                        abort_next <= S_ITER_END;
                        state      <= early_check ? S_ABORT : S_ITER_END;
                    end else begin
                        after_write <= S_EXT_VALID;
                        state       <= S_VALIDATE;
                    end
                end

                S_EXT_VALID: begin
                    if (!valid) begin
                        state <= S_ITER_END;
                    end else begin
                        access_tree   <= active_tree;
                        insert_parent <= index_n;
                        return_state  <= S_EXT_INSERTED;
                        state         <= S_INSERT;
                    end
                end

                S_EXT_INSERTED: begin
                    index_qa      <= new_index;
                    connect_ready <= 1'b0;
                    if ((active_tree ? count_goal : count_start) == 10'd512) begin
                        outcome    <= OUT_TREE_FULL;
                        abort_next <= S_END;
                        state      <= next_fk ? S_ABORT : S_END;
                    end else if (connect_ready) begin
                        connect_first <= 1'b1;
                        state         <= S_CONN_INSERTED;
                    end else begin
                        cfg_stage    <= q_hold;
                        write_base   <= BASE_T;
                        write_joint  <= 3'd0;
                        then_search  <= 1'b1;
                        nn_tree      <= !active_tree;
                        return_state <= S_CONN_NEAREST;
                        state        <= S_CFG_WRITE;
                    end
                end

                // CONNECT
                S_CONN_NEAREST: begin
                    index_m        <= nn_nearest;
                    access_tree    <= !active_tree;
                    access_index   <= nn_nearest;
                    write_base     <= BASE_M;
                    write_joint    <= 3'd0;
                    then_step      <= 1'b1;
                    step_copy      <= 1'b0;
                    step_node_base <= BASE_M;
                    return_state   <= preparing ? S_PREPARED : S_CONN_STEPPED;
                    state          <= S_NODE_READ;
                end

                S_CONN_STEP: begin
                    early_check  <= 1'b0;
                    step_start   <= 1'b1;
                    step_watch   <= 1'b1;
                    step_copy    <= 1'b0;
                    return_state <= S_CONN_STEPPED;
                    state        <= S_STEP_WAIT;
                end

                S_CONN_STEPPED: begin
                    if (step_reaches) begin
                        abort_next <= S_JOIN;
                        state      <= early_check ? S_ABORT : S_JOIN;
                    end else begin
                        after_write <= S_CONN_VALID;
                        state       <= S_VALIDATE;
                    end
                end

                S_CONN_VALID: begin
                    if (!valid) begin
                        state <= S_ITER_END;
                    end else begin
                        access_tree   <= !active_tree;
                        insert_parent <= index_m;
                        return_state  <= S_CONN_INSERTED;
                        state         <= S_INSERT;
                    end
                end

                S_CONN_INSERTED: begin
                    connect_first <= 1'b0;
                    if (!connect_first)
                        index_m <= new_index;
                    if (next_step && !next_step_done) begin
                        state <= S_CONN_INSERTED;
                    end else if ((active_tree ? count_start : count_goal) == 10'd512) begin
                        outcome    <= OUT_TREE_FULL;
                        abort_next <= S_END;
                        state      <= next_fk ? S_ABORT : S_END;
                    end else if (!next_step) begin
                        step_node_base <= BASE_Q;
                        state          <= S_CONN_STEP;
                    end else if (step_reaches) begin
                        abort_next <= S_JOIN;
                        state      <= next_fk ? S_ABORT : S_JOIN;
                    end else if (next_fk) begin
                        q_hold         <= q_config;
                        next_step      <= 1'b0;
                        next_step_done <= 1'b0;
                        next_fk        <= 1'b0;
                        hit_seen       <= 1'b0;
                        check_next     <= 1'b0;
                        check_start    <= !check_next;
                        after_write    <= S_CONN_VALID;
                        state          <= S_CHECK_WAIT;
                    end else begin
                        after_write <= S_CONN_VALID;
                        state       <= S_VALIDATE;
                    end
                end

                S_ITER_END: begin
                    if (limit_reached) begin
                        outcome <= OUT_LIMIT;
                        state   <= S_END;
                    end else begin
                        active_tree   <= !active_tree;
                        connect_ready <= 1'b0;
                        iterations    <= iterations + 17'd1;
                        state         <= (ahead_phase == AHEAD_IDLE) ? S_SAMPLE_WAIT : S_AHEAD_WAIT;
                    end
                end

                // PATH
                S_JOIN: begin
                    ahead_phase   <= AHEAD_IDLE;
                    index_walk    <= active_tree ? index_qa : index_m;
                    stack_word    <= 54'd0;
                    stack_fill    <= 3'd0;
                    stack_pointer <= 7'd0;
                    state         <= S_GOAL_READ;
                end

                S_GOAL_READ: begin
                    state <= S_GOAL_PUSH;
                end

                S_GOAL_PUSH: begin
                    if (stack_fill == 3'd5 || index_walk == 9'd0) begin
                        stack_word     <= 54'd0;
                        stack_fill     <= 3'd0;
                        stack_pointer  <= stack_pointer + 7'd1;
                        stack_top_fill <= stack_fill;
                    end else begin
                        stack_word <= stack_word_next;
                        stack_fill <= stack_fill + 3'd1;
                    end
                    if (index_walk == 9'd0) begin
                        stack_top <= 1'b1;
                        state     <= S_POP_READ;
                    end else begin
                        index_walk <= goal_node_word[120:112];
                        state      <= S_GOAL_READ;
                    end
                end

                S_POP_READ: begin
                    stack_pointer <= stack_pointer - 7'd1;
                    state         <= S_POP_WORD;
                end

                S_POP_WORD: begin
                    pop_word  <= hash_rdata[117:64];
                    pop_slot  <= stack_top ? stack_top_fill : 3'd5;
                    stack_top <= 1'b0;
                    state     <= S_POP_NODE;
                end

                S_POP_NODE: begin
                    state <= S_POP_CAPTURE;
                end

                S_POP_CAPTURE: begin
                    beat_stage <= goal_node_word_pop[111:0];
                    beat_last  <= 1'b0;
                    state      <= S_POP_BEAT;
                end

                S_POP_BEAT: begin
                    if (beat_space) begin
                        beat_valid  <= 1'b1;
                        beat_data   <= {1'b0, path_length == 11'd0, 14'd0, beat_stage};
                        path_length <= path_length + 11'd1;
                        if (pop_slot != 3'd0) begin
                            pop_slot <= pop_slot - 3'd1;
                            state    <= S_POP_NODE;
                        end else if (stack_pointer != 7'd0) begin
                            state <= S_POP_READ;
                        end else begin
                            index_walk <= active_tree ? index_m : index_qa;
                            state      <= S_START_READ;
                        end
                    end
                end

                S_START_READ: begin
                    state <= S_START_CAPTURE;
                end

                S_START_CAPTURE: begin
                    beat_stage <= start_node_word[111:0];
                    beat_last  <= (index_walk == 9'd0);
                    index_walk <= start_node_word[120:112];
                    state      <= S_START_BEAT;
                end

                S_START_BEAT: begin
                    if (beat_space) begin
                        beat_valid  <= 1'b1;
                        beat_data   <= {beat_last, path_length == 11'd0, 14'd0, beat_stage};
                        path_length <= path_length + 11'd1;
                        state       <= beat_last ? S_DRAIN : S_START_CAPTURE;
                    end
                end

                S_DRAIN: begin
                    if (path_empty && !beat_valid) begin
                        outcome <= OUT_PATH;
                        state   <= S_END;
                    end
                end

                // A prepared search left running must end before the next query
                // writes its roots.
                S_END: begin
                    ahead_phase <= AHEAD_IDLE;
                    if (!macros_taken) begin
                        query_end <= 1'b1;
                        state     <= S_IDLE;
                    end
                end

                // SUBROUTINE: WRITE cfg_stage TO THE REGISTER FILE
                // A search may start once joints 0 to 2 are written, and a step
                // as joint 0 is written, because each reads a joint no earlier
                // than the cycle it lands in, through the write bypass. The step
                // writes Q only after the last joint here.
                S_CFG_WRITE: begin
                    if (then_search && write_joint == 3'd2) begin
                        nn_start      <= 1'b1;
                        search_active <= 1'b1;
                    end
                    if (then_step && write_joint == 3'd0) begin
                        step_start  <= 1'b1;
                        step_watch  <= !preparing;
                        early_check <= 1'b0;
                    end
                    if (write_joint == 3'd6) begin
                        write_joint <= 3'd0;
                        then_search <= 1'b0;
                        then_step   <= 1'b0;
                        state       <= then_search ? S_SEARCH_WAIT : then_step ? S_STEP_WAIT : after_write;
                    end else begin
                        write_joint <= write_joint + 3'd1;
                    end
                end

                // SUBROUTINE: READ ONE NODE INTO cfg_stage
                S_NODE_READ: begin
                    state <= S_NODE_CAPTURE;
                end

                S_NODE_CAPTURE: begin
                    cfg_stage    <= access_node_word[111:0];
                    parent_stage <= access_node_word[120:112];
                    state        <= S_CFG_WRITE;
                end

                // SUBROUTINE: SEARCH
                S_SEARCH_WAIT: begin
                    if (nn_done)
                        state <= return_state;
                end

                // SUBROUTINE: STEP
                S_STEP_WAIT: begin
                    if (step_done)
                        state <= return_state;
                end

                // SUBROUTINE: STOP AN EARLY CHECK, THEN GO TO abort_next
                S_ABORT: begin
                    fk_abort    <= 1'b1;
                    check_abort <= 1'b1;
                    early_check <= 1'b0;
                    state       <= S_ABORT_WAIT;
                end

                S_ABORT_WAIT: begin
                    if (!check_busy && !fk_abort && !check_abort)
                        state <= abort_next;
                end

                // SUBROUTINE: VALIDATE Q, THEN GO TO after_write
                S_VALIDATE: begin
                    q_hold         <= q_config;
                    next_step      <= 1'b0;
                    next_step_done <= 1'b0;
                    next_fk        <= 1'b0;
                    hit_seen       <= 1'b0;
                    if (!step_in_limits) begin
                        valid      <= 1'b0;
                        abort_next <= after_write;
                        state      <= early_check ? S_ABORT : after_write;
                    end else if (early_check) begin
                        state <= S_CHECK_WAIT;
                    end else if (obs_count == 8'd0) begin
                        valid <= 1'b1;
                        state <= after_write;
                    end else if (!fk_busy && !check_busy) begin
                        fk_start    <= 1'b1;
                        check_start <= 1'b1;
                        state       <= S_CHECK_WAIT;
                    end
                end

                // In a connect, the next step from Q toward the target runs once
                // the kinematics has read Q, and its kinematics starts once the
                // unit is free, so a valid Q is followed by a check with its
                // first pass ready. A hit discards both.
                S_CHECK_WAIT: begin
                    if (after_write == S_CONN_VALID && !next_step && !hit_seen && !check_start && fk_age >= 4'd10) begin
                        if (!check_hold) begin
                            check_hold <= 1'b1;
                            hold_count <= 4'd9;
                        end else if (!check_loading) begin
                            step_start     <= 1'b1;
                            step_copy      <= 1'b0;
                            step_node_base <= BASE_Q;
                            next_step      <= 1'b1;
                        end
                    end

                    if (next_step_done && !next_fk && !hit_seen && !check_hit_now && !fk_busy && !fk_start &&
                        step_in_limits && !step_reaches && obs_count != 8'd0) begin
                        fk_start <= 1'b1;
                        next_fk  <= 1'b1;
                    end

                    if (connect_go) begin
                        preparing    <= 1'b1;
                        cfg_stage    <= q_hold;
                        write_base   <= BASE_T;
                        write_joint  <= 3'd0;
                        then_search  <= 1'b1;
                        nn_tree      <= !active_tree;
                        return_state <= S_CONN_NEAREST;
                        state        <= S_CFG_WRITE;
                    end

                    // A clean connect check starts the next one at once, unless the insert
                    // fills the tree; the insert runs beside it.
                    if (check_done && !check_hit && after_write == S_CONN_VALID && next_fk && !fk_start &&
                        (active_tree ? count_start : count_goal) != 10'd511) begin
                        check_start <= 1'b1;
                        check_next  <= 1'b1;
                    end

                    if (check_done || (check_over && !check_start))
                        state <= S_FK_WAIT;

                    // A hit with the next extend prepared ends the iteration here and starts
                    // the next one's kinematics and check in the following cycle, which the
                    // hit's stop has freed unless a start went out in this cycle. A step of
                    // the connect still writing Q sends the hit the long way.
                    if (check_lost && ahead_checked && !limit_reached && !fk_start && !step_running) begin
                        active_tree     <= !active_tree;
                        connect_ready   <= 1'b0;
                        iterations      <= iterations + 17'd1;
                        draw_ready      <= 1'b0;
                        sampler_request <= 1'b1;
                        draw_tree       <= active_tree;
                        draw_pending    <= 1'b1;
                        index_n         <= ahead_index;
                        q_hold          <= ahead_q;
                        cfg_stage       <= ahead_q;
                        write_base      <= BASE_Q;
                        write_joint     <= 3'd0;
                        after_write     <= S_EXT_VALID;
                        early_check     <= 1'b0;
                        step_start      <= 1'b0;
                        next_step       <= 1'b0;
                        next_step_done  <= 1'b0;
                        next_fk         <= 1'b0;
                        hit_seen        <= 1'b0;
                        ahead_phase     <= AHEAD_IDLE;
                        fk_start        <= 1'b1;
                        check_start     <= 1'b1;
                        state           <= S_AHEAD_GO;
                    end
                end

                // The prepared iteration waits for its search, node load and step, and
                // for the units that the ended one left running. A zero or out-of-limits
                // step ends it with no check, as in an extend.
                S_AHEAD_WAIT: begin
                    if (ahead_ready && !fk_busy && !step_running) begin
                        draw_ready      <= 1'b0;
                        sampler_request <= 1'b1;
                        draw_tree       <= !active_tree;
                        draw_pending    <= 1'b1;
                        index_n         <= ahead_index;
                        q_hold          <= ahead_q;
                        cfg_stage       <= ahead_q;
                        write_base      <= BASE_Q;
                        write_joint     <= 3'd0;
                        after_write     <= S_EXT_VALID;
                        early_check     <= 1'b0;
                        next_step       <= 1'b0;
                        next_step_done  <= 1'b0;
                        next_fk         <= 1'b0;
                        hit_seen        <= 1'b0;
                        ahead_phase     <= AHEAD_IDLE;
                        if (ahead_checked) begin
                            fk_start    <= 1'b1;
                            check_start <= 1'b1;
                            state       <= S_AHEAD_GO;
                        end else begin
                            state <= S_ITER_END;
                        end
                    end
                end

                // The kinematics starts with the first joint written and reads joint j
                // two cycles after the start, through the write bypass at the latest.
                S_AHEAD_GO: begin
                    if (write_joint == 3'd6) begin
                        write_joint <= 3'd0;
                        state       <= S_CHECK_WAIT;
                    end else begin
                        write_joint <= write_joint + 3'd1;
                    end
                end

                S_PREPARED: begin
                    preparing      <= 1'b0;
                    connect_ready  <= 1'b1;
                    next_step      <= 1'b1;
                    next_step_done <= 1'b1;
                    state          <= S_CHECK_WAIT;
                end

                // A hit can meet the start of the next step's kinematics in one
                // cycle, so that kinematics is always stopped here on a hit.
                S_FK_WAIT: begin
                    if (next_fk && !check_hit_q) begin
                        early_check <= 1'b0;
                        valid       <= 1'b1;
                        state       <= after_write;
                    end else if (next_fk) begin
                        early_check <= 1'b0;
                        next_fk     <= 1'b0;
                        valid       <= 1'b0;
                        abort_next  <= after_write;
                        state       <= S_ABORT;
                    end else begin
                        early_check <= 1'b0;
                        valid       <= !check_hit_q;
                        state       <= (check_hit_q && after_write != S_ROOT_CHECKED) ? S_ITER_END : after_write;
                    end
                end

                // SUBROUTINE: INSERT Q INTO TREE access_tree WITH PARENT insert_parent
                S_INSERT: begin
                    if (!macros_taken) begin
                        new_index     <= access_count[8:0];
                        insert_bucket <= q_bucket;
                        insert_fresh  <= !access_occ[q_bucket];
                        state         <= access_occ[q_bucket] ? S_INSERT_MERGE : S_INSERT_DONE;
                    end
                end

                S_INSERT_MERGE: begin
                    state <= S_INSERT_DONE;
                end

                S_INSERT_DONE: begin
                    if (access_tree)
                        count_goal <= count_goal + 10'd1;
                    else
                        count_start <= count_start + 10'd1;
                    if (access_tree == ahead_tree)
                        ahead_redo <= 1'b1;
                    state <= return_state;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // SHARING CHECKS
    // No insert may change a tree under a search, the macros have one user a
    // cycle, and a prepared Q lands no later than the kinematics reads it.
    always @(posedge clk) begin
        if (!rst) begin
            if (state == S_INSERT_MERGE || state == S_INSERT_DONE)
                assert (!search_active);
            if (macros_taken)
                assert (state == S_INSERT || (!node_access && !hash_access && state != S_ROOT_WRITE && state != S_ROOT_HASH));
            if (rf_we && rf_waddr >= BASE_Q && rf_waddr <= BASE_Q + 6'd6 && fk_busy && !fk_start)
                assert ({2'd0, fk_age} <= rf_waddr - BASE_Q + 6'd1);
        end
    end

endmodule
