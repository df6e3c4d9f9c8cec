// Cardinal-RRT: one RRT-Connect motion-planning engine.
module cardinal_rrt #(
    parameter COLLISION_LANES = 1
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_reg,
    input  wire         rst_reg_n,

    input  wire         task_valid,
    output wire         task_ready,
    input  wire [127:0] task_data,

    input  wire         obs_valid,
    output wire         obs_ready,
    input  wire [63:0]  obs_data,

    output wire         path_valid,
    input  wire         path_ready,
    output wire [127:0] path_data,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    output wire         done_irq,

    input  wire         scan_enable,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Scan chains are stitched in the layout flow.
    assign scan_out = 8'd0;

    // RESETS
    wire rst_core;
    wire rst_reg;

    rrt_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_mode (scan_mode),
        .rst       (rst_core)
    );

    rrt_reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_n     (rst_reg_n),
        .scan_mode (scan_mode),
        .rst       (rst_reg)
    );

    // REGISTER PORT
    wire        acc_valid;
    wire        acc_write;
    wire [11:0] acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;

    rrt_regport u_regport (
        .clk_reg        (clk_reg),
        .rst_reg        (rst_reg),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .rst_core_n_pin (rst_core_n),
        .scan_mode      (scan_mode),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .acc_valid      (acc_valid),
        .acc_write      (acc_write),
        .acc_addr       (acc_addr),
        .acc_wdata      (acc_wdata),
        .acc_rdata      (acc_rdata)
    );

    // REGISTER BANK
    wire         busy;
    wire         query_end;
    wire [2:0]   outcome;
    wire [10:0]  path_length;
    wire [16:0]  iterations;
    wire [9:0]   nodes_start;
    wire [9:0]   nodes_goal;
    wire [31:0]  pairs;
    wire         dropped;
    wire [7:0]   obs_count;
    wire         run_enable;
    wire         done;
    wire         obs_clear;
    wire         goal_taken;
    wire [15:0]  step_size;
    wire [7:0]   goal_bias;
    wire [15:0]  iter_limit;
    wire [63:0]  seed;
    wire [111:0] limit_lower;
    wire [111:0] limit_upper;
    wire [111:0] joint_a;
    wire [111:0] joint_d;
    wire [111:0] joint_cos;
    wire [111:0] joint_sin;
    wire [255:0] sphere_ox;
    wire [255:0] sphere_oy;
    wire [255:0] sphere_oz;
    wire [255:0] sphere_r;

    rrt_regs #(
        .LANES (COLLISION_LANES)
    ) u_regs (
        .clk         (clk_core),
        .rst         (rst_core),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_addr    (acc_addr),
        .acc_wdata   (acc_wdata),
        .acc_rdata   (acc_rdata),
        .goal_taken  (goal_taken),
        .busy        (busy),
        .query_end   (query_end),
        .outcome     (outcome),
        .path_length (path_length),
        .iterations  (iterations),
        .nodes_start (nodes_start),
        .nodes_goal  (nodes_goal),
        .pairs       (pairs),
        .dropped     (dropped),
        .obs_count   (obs_count),
        .run_enable  (run_enable),
        .done_irq    (done_irq),
        .done        (done),
        .obs_clear   (obs_clear),
        .step_size   (step_size),
        .goal_bias   (goal_bias),
        .iter_limit  (iter_limit),
        .seed        (seed),
        .limit_lower (limit_lower),
        .limit_upper (limit_upper),
        .joint_a     (joint_a),
        .joint_d     (joint_d),
        .joint_cos   (joint_cos),
        .joint_sin   (joint_sin),
        .sphere_ox   (sphere_ox),
        .sphere_oy   (sphere_oy),
        .sphere_oz   (sphere_oz),
        .sphere_r    (sphere_r),
        .scan_enable (scan_enable)
    );

    // TASK INPUT
    wire         query_start;
    wire [111:0] start_cfg;
    wire [111:0] goal_cfg;

    rrt_task_in u_task_in (
        .clk         (clk_core),
        .rst         (rst_core),
        .task_valid  (task_valid),
        .task_ready  (task_ready),
        .task_data   (task_data),
        .run_enable  (run_enable),
        .busy        (busy),
        .done        (done),
        .query_start (query_start),
        .goal_taken  (goal_taken),
        .start_cfg   (start_cfg),
        .goal_cfg    (goal_cfg),
        .dropped     (dropped)
    );

    // OBSTACLE INPUT
    wire        obs_wr_en;
    wire [6:0]  obs_wr_addr;
    wire [63:0] obs_wr_data;

    rrt_obs_in u_obs_in (
        .clk        (clk_core),
        .rst        (rst_core),
        .obs_valid  (obs_valid),
        .obs_ready  (obs_ready),
        .obs_data   (obs_data),
        .busy       (busy),
        .goal_taken (goal_taken),
        .clear      (obs_clear),
        .obs_count  (obs_count),
        .wr_en      (obs_wr_en),
        .wr_addr    (obs_wr_addr),
        .wr_data    (obs_wr_data)
    );

    // PATH OUTPUT
    wire         beat_valid;
    wire [127:0] beat_data;
    wire         beat_space;
    wire         path_empty;
    wire         beat_taken;

    rrt_path_out u_path_out (
        .clk        (clk_core),
        .rst        (rst_core),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_space (beat_space),
        .path_valid (path_valid),
        .path_ready (path_ready),
        .path_data  (path_data),
        .empty      (path_empty),
        .beat_taken (beat_taken)
    );

    // REGISTER FILE
    wire [35:0] rf_raddr;
    wire [95:0] rf_rdata;
    wire [2:0]  rf_we;
    wire [17:0] rf_waddr;
    wire [47:0] rf_wdata;

    rrt_regfile u_regfile (
        .clk         (clk_core),
        .rst         (rst_core),
        .scan_enable (scan_enable),
        .raddr       (rf_raddr),
        .rdata       (rf_rdata),
        .we          (rf_we),
        .waddr       (rf_waddr),
        .wdata       (rf_wdata)
    );

    // SAMPLER
    wire         sampler_load;
    wire         sampler_request;
    wire         sampler_tree;
    wire         sampler_done;
    wire         sampler_biased;
    wire [111:0] sample;

    rrt_sampler u_sampler (
        .clk       (clk_core),
        .rst       (rst_core),
        .load      (sampler_load),
        .seed      (seed),
        .goal_bias (goal_bias),
        .request   (sampler_request),
        .tree      (sampler_tree),
        .done      (sampler_done),
        .biased    (sampler_biased),
        .sample    (sample)
    );

    // STEP
    wire         step_start;
    wire         step_copy;
    wire [5:0]   step_node_base;
    wire [11:0]  step_raddr;
    wire         step_we;
    wire [5:0]   step_waddr;
    wire [15:0]  step_wdata;
    wire         step_done;
    wire         step_zero;
    wire         step_reaches;
    wire         step_in_limits;
    wire [111:0] q_config;

    rrt_step u_step (
        .clk         (clk_core),
        .rst         (rst_core),
        .start       (step_start),
        .copy        (step_copy),
        .node_base   (step_node_base),
        .step_size   (step_size),
        .limit_lower (limit_lower),
        .limit_upper (limit_upper),
        .rf_raddr    (step_raddr),
        .rf_rdata    (rf_rdata[95:64]),
        .rf_we       (step_we),
        .rf_waddr    (step_waddr),
        .rf_wdata    (step_wdata),
        .done        (step_done),
        .zero        (step_zero),
        .reaches     (step_reaches),
        .in_limits   (step_in_limits),
        .q_config    (q_config)
    );

    // STEP OF THE PREPARED EXTEND
    // A second step unit takes its target and node from the sequencer's
    // registers instead of the register file, so it shares no port.
    wire         ahead_step_start;
    wire [111:0] ahead_key;
    wire [111:0] ahead_node;
    wire [11:0]  ahead_raddr;
    wire         ahead_step_done;
    wire         ahead_zero;
    wire         ahead_in_limits;
    wire [111:0] ahead_q;
    reg  [2:0]   ahead_joint;

    always @(posedge clk_core) begin
        ahead_joint <= ahead_raddr[2:0];
    end

    wire [127:0] ahead_key_row  = {16'd0, ahead_key};
    wire [127:0] ahead_node_row = {16'd0, ahead_node};
    wire [31:0]  ahead_rdata    = {ahead_node_row[16*ahead_joint +: 16], ahead_key_row[16*ahead_joint +: 16]};

    rrt_step u_step_ahead (
        .clk         (clk_core),
        .rst         (rst_core),
        .start       (ahead_step_start),
        .copy        (1'b0),
        .node_base   (6'd7),
        .step_size   (step_size),
        .limit_lower (limit_lower),
        .limit_upper (limit_upper),
        .rf_raddr    (ahead_raddr),
        .rf_rdata    (ahead_rdata),
        .rf_we       (),
        .rf_waddr    (),
        .rf_wdata    (),
        .done        (ahead_step_done),
        .zero        (ahead_zero),
        .reaches     (),
        .in_limits   (ahead_in_limits),
        .q_config    (ahead_q)
    );

    // SEARCH
    wire         nn_start;
    wire         nn_key_direct;
    wire         nn_tree;
    wire [9:0]   nn_node_count;
    wire [255:0] nn_occupied;
    wire [17:0]  nn_raddr;
    wire         nn_hash_ce;
    wire [7:0]   nn_hash_addr;
    wire [1:0]   nn_node_ce;
    wire [15:0]  nn_node_addr;
    wire         nn_done;
    wire [8:0]   nn_nearest;
    wire [511:0] node_rdata;
    wire [127:0] hash_rdata;

    rrt_nn u_nn (
        .clk        (clk_core),
        .rst        (rst_core),
        .start      (nn_start),
        .key_direct (nn_key_direct),
        .key_value  (ahead_key),
        .key_base   (6'd0),
        .node_count (nn_node_count),
        .occupied   (nn_occupied),
        .rf_raddr   (nn_raddr),
        .rf_rdata   (rf_rdata[95:48]),
        .hash_ce    (nn_hash_ce),
        .hash_addr  (nn_hash_addr),
        .hash_rdata (nn_tree ? hash_rdata[127:64] : hash_rdata[63:0]),
        .node_ce    (nn_node_ce),
        .node_addr  (nn_node_addr),
        .node_rdata (nn_tree ? node_rdata[511:256] : node_rdata[255:0]),
        .done       (nn_done),
        .nearest    (nn_nearest)
    );

    // KINEMATICS
    wire        fk_start;
    wire        fk_abort;
    wire        seq_fk_abort;
    wire        check_fk_abort;
    wire        check_abort;
    wire        check_busy;
    wire        check_hold;
    wire        check_loading;
    wire        fk_busy;
    wire [23:0] fk_raddr;
    wire [1:0]  fk_we;
    wire [11:0] fk_waddr;
    wire [31:0] fk_wdata;
    wire        pass_ready;
    wire [3:0]  pass_index;
    wire        pass_taken;

    rrt_fk #(
        .LANES (COLLISION_LANES)
    ) u_fk (
        .clk        (clk_core),
        .rst        (rst_core),
        .start      (fk_start),
        .abort      (fk_abort),
        .busy       (fk_busy),
        .joint_a    (joint_a),
        .joint_d    (joint_d),
        .joint_cos  (joint_cos),
        .joint_sin  (joint_sin),
        .sphere_ox  (sphere_ox),
        .sphere_oy  (sphere_oy),
        .sphere_oz  (sphere_oz),
        .rf_raddr   (fk_raddr),
        .rf_rdata   (rf_rdata[63:0]),
        .rf_we      (fk_we),
        .rf_waddr   (fk_waddr),
        .rf_wdata   (fk_wdata),
        .pass_ready (pass_ready),
        .pass_index (pass_index),
        .pass_taken (pass_taken)
    );

    // COLLISION
    // Either the first hit or the sequencer's abort of an early check stops the kinematics.
    assign fk_abort = check_fk_abort | seq_fk_abort;

    wire        check_start;
    wire [11:0] check_raddr;
    wire        check_obs_ce;
    wire [6:0]  check_obs_addr;
    wire [63:0] obs_rdata;
    wire        check_done;
    wire        check_hit;
    wire [11:0] check_pairs;

    rrt_check #(
        .LANES (COLLISION_LANES)
    ) u_check (
        .clk        (clk_core),
        .rst        (rst_core),
        .scan_enable (scan_enable),
        .start      (check_start),
        .abort      (check_abort),
        .hold       (check_hold),
        .loading_now (check_loading),
        .obs_count  (obs_count),
        .sphere_r   (sphere_r),
        .pass_ready (pass_ready),
        .pass_index (pass_index),
        .pass_taken (pass_taken),
        .fk_abort   (check_fk_abort),
        .rf_raddr   (check_raddr),
        .rf_rdata   (rf_rdata[95:64]),
        .obs_ce     (check_obs_ce),
        .obs_addr   (check_obs_addr),
        .obs_rdata  (obs_rdata),
        .done       (check_done),
        .busy       (check_busy),
        .hit        (check_hit),
        .pairs      (check_pairs)
    );

    // SEQUENCER
    wire         seq_we;
    wire [5:0]   seq_waddr;
    wire [15:0]  seq_wdata;
    wire         searching;
    wire         stepping;
    wire [3:0]   node_ce;
    wire [3:0]   node_we;
    wire [31:0]  node_addr;
    wire [255:0] node_wdata;
    wire [1:0]   hash_ce;
    wire [1:0]   hash_we;
    wire [15:0]  hash_addr;
    wire [63:0]  hash_wdata;

    rrt_sequencer u_sequencer (
        .clk             (clk_core),
        .rst             (rst_core),
        .query_start     (query_start),
        .start_cfg       (start_cfg),
        .goal_cfg        (goal_cfg),
        .iter_limit      (iter_limit),
        .obs_count       (obs_count),
        .sampler_load    (sampler_load),
        .sampler_request (sampler_request),
        .sampler_tree    (sampler_tree),
        .sampler_done    (sampler_done),
        .sampler_biased  (sampler_biased),
        .sample          (sample),
        .nn_start        (nn_start),
        .nn_key_direct   (nn_key_direct),
        .nn_tree         (nn_tree),
        .nn_node_count   (nn_node_count),
        .nn_occupied     (nn_occupied),
        .nn_done         (nn_done),
        .nn_nearest      (nn_nearest),
        .nn_hash_ce      (nn_hash_ce),
        .nn_hash_addr    (nn_hash_addr),
        .nn_node_ce      (nn_node_ce),
        .nn_node_addr    (nn_node_addr),
        .step_start      (step_start),
        .step_copy       (step_copy),
        .step_node_base  (step_node_base),
        .step_done       (step_done),
        .step_zero       (step_zero),
        .step_reaches    (step_reaches),
        .step_in_limits  (step_in_limits),
        .q_config        (q_config),
        .ahead_step_start (ahead_step_start),
        .ahead_key       (ahead_key),
        .ahead_node      (ahead_node),
        .ahead_step_done (ahead_step_done),
        .ahead_zero      (ahead_zero),
        .ahead_in_limits (ahead_in_limits),
        .ahead_q         (ahead_q),
        .fk_start        (fk_start),
        .fk_abort        (seq_fk_abort),
        .fk_busy         (fk_busy),
        .check_start     (check_start),
        .check_abort     (check_abort),
        .check_busy      (check_busy),
        .check_hit_now   (check_fk_abort),
        .check_hold      (check_hold),
        .check_loading   (check_loading),
        .check_done      (check_done),
        .check_hit       (check_hit),
        .check_pairs     (check_pairs),
        .rf_we           (seq_we),
        .rf_waddr        (seq_waddr),
        .rf_wdata        (seq_wdata),
        .searching       (searching),
        .stepping        (stepping),
        .node_ce         (node_ce),
        .node_we         (node_we),
        .node_addr       (node_addr),
        .node_wdata      (node_wdata),
        .node_rdata      (node_rdata),
        .hash_ce         (hash_ce),
        .hash_we         (hash_we),
        .hash_addr       (hash_addr),
        .hash_wdata      (hash_wdata),
        .hash_rdata      (hash_rdata),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_space      (beat_space),
        .path_empty      (path_empty),
        .busy            (busy),
        .query_end       (query_end),
        .outcome         (outcome),
        .path_length     (path_length),
        .iterations      (iterations),
        .nodes_start     (nodes_start),
        .nodes_goal      (nodes_goal),
        .pairs           (pairs)
    );

    // REGISTER-FILE PORT SHARING
    // The sequencer runs search, step and check one at a time on the shared
    // ports, so each has exactly one user in any cycle. The prepared extend's
    // search and step use none of them.
    assign rf_raddr[17:0]  = fk_raddr[17:0];
    assign rf_raddr[23:18] = searching ? nn_raddr[5:0]   : fk_raddr[23:18];
    assign rf_raddr[29:24] = searching ? nn_raddr[11:6]  : stepping ? step_raddr[5:0]  : check_raddr[5:0];
    assign rf_raddr[35:30] = searching ? nn_raddr[17:12] : stepping ? step_raddr[11:6] : check_raddr[11:6];

    assign rf_we[1:0]      = fk_we;
    assign rf_waddr[11:0]  = fk_waddr;
    assign rf_wdata[31:0]  = fk_wdata;
    assign rf_we[2]        = step_we | seq_we;
    assign rf_waddr[17:12] = step_we ? step_waddr : seq_waddr;
    assign rf_wdata[47:32] = step_we ? step_wdata : seq_wdata;

    // A step and the sequencer never write port 2 in one cycle.
    always @(posedge clk_core) begin
        if (!rst_core)
            assert (!(step_we && seq_we));
    end

    // TREE MACROS
    rrt_sram_256x128 u_tree_start_node0 (
        .clk   (clk_core),
        .ce    (node_ce[0]),
        .we    (node_we[0]),
        .addr  (node_addr[7:0]),
        .wdata (node_wdata[127:0]),
        .rdata (node_rdata[127:0])
    );

    rrt_sram_256x128 u_tree_start_node1 (
        .clk   (clk_core),
        .ce    (node_ce[1]),
        .we    (node_we[1]),
        .addr  (node_addr[15:8]),
        .wdata (node_wdata[127:0]),
        .rdata (node_rdata[255:128])
    );

    rrt_sram_256x128 u_tree_goal_node0 (
        .clk   (clk_core),
        .ce    (node_ce[2]),
        .we    (node_we[2]),
        .addr  (node_addr[23:16]),
        .wdata (node_wdata[255:128]),
        .rdata (node_rdata[383:256])
    );

    rrt_sram_256x128 u_tree_goal_node1 (
        .clk   (clk_core),
        .ce    (node_ce[3]),
        .we    (node_we[3]),
        .addr  (node_addr[31:24]),
        .wdata (node_wdata[255:128]),
        .rdata (node_rdata[511:384])
    );

    rrt_sram_256x64 u_tree_start_hash (
        .clk   (clk_core),
        .ce    (hash_ce[0]),
        .we    (hash_we[0]),
        .addr  (hash_addr[7:0]),
        .wdata (hash_wdata),
        .rdata (hash_rdata[63:0])
    );

    rrt_sram_256x64 u_tree_goal_hash (
        .clk   (clk_core),
        .ce    (hash_ce[1]),
        .we    (hash_we[1]),
        .addr  (hash_addr[15:8]),
        .wdata (hash_wdata),
        .rdata (hash_rdata[127:64])
    );

    // OBSTACLE MACRO
    rrt_sram_128x64 u_obstacles (
        .clk   (clk_core),
        .ce    (obs_wr_en | check_obs_ce),
        .we    (obs_wr_en),
        .addr  (obs_wr_en ? obs_wr_addr : check_obs_addr),
        .wdata (obs_wr_data),
        .rdata (obs_rdata)
    );

endmodule
