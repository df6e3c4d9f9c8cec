// Kinematics unit: sphere centres of configuration Q, one collision pass at a time.
module rrt_fk #(parameter LANES = 2) (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         abort,
    output wire         busy,
    input  wire [111:0] joint_a,
    input  wire [111:0] joint_d,
    input  wire [111:0] joint_cos,
    input  wire [111:0] joint_sin,
    input  wire [255:0] sphere_ox,
    input  wire [255:0] sphere_oy,
    input  wire [255:0] sphere_oz,
    output wire [23:0]  rf_raddr,
    input  wire [63:0]  rf_rdata,
    output wire [1:0]   rf_we,
    output wire [11:0]  rf_waddr,
    output wire [31:0]  rf_wdata,
    output wire         pass_ready,
    output wire [3:0]   pass_index,
    input  wire         pass_taken
);

localparam integer LAST_PASS = 16 / LANES - 1;
localparam [5:0] Q_BASE = 6'd14;

// The schedule assumes that joint j's sine and cosine can be used by the
// operand stage of step j. Step 0 is therefore fetched 16 cycles after start,
// and this count must change with the Q reads or the CORDIC depth.
localparam [3:0] FETCH_WAIT = 4'd14;

// Cycles from a stop until the stopped run's last MAC write has landed.
localparam [2:0] SETTLE_CYCLES = 3'd5;

// CONTROL
reg        running;
reg [2:0]  settle_count;
reg        reading;               // Q reads on port 0
reg [2:0]  read_count;
reg        angle_valid;
reg        waiting;
reg [3:0]  wait_count;
reg        fetching;
reg [7:0]  step;
reg        pending;               // a pass is marked and not yet taken
reg        ready;
reg [3:0]  taken_count;
reg [5:0]  marker_delay;
reg [2:0]  joint_count;

wire        schedule_barrier;
wire        schedule_marker;
wire        schedule_last;
wire [95:0] schedule_op;

rrt_fk_schedule #(.LANES(LANES)) u_schedule (
    .step      (step),
    .lane_op   (schedule_op),
    .barrier   (schedule_barrier),
    .marker    (schedule_marker),
    .last_step (schedule_last)
);

// A stop flushes the CORDIC, so no angle of the stopped run can advance
// joint_count or overwrite the coefficients of a run started the next cycle.
// Its MAC operations still land within five cycles, which busy covers, and a
// new run may start during them because its first write comes 20 cycles
// after its start. The pass handshake restarts with the run.
wire stop = running & abort;
wire launch = start & ~running;
wire advance = running & fetching & ~(schedule_barrier & pending);
wire final_take = pass_taken & (taken_count == LAST_PASS[3:0]);

always @(posedge clk) begin
    if (rst | stop)
        running <= 1'b0;
    else if (launch)
        running <= 1'b1;
    else if (final_take)
        running <= 1'b0;
end

always @(posedge clk) begin
    if (rst)
        settle_count <= 3'd0;
    else if (stop)
        settle_count <= SETTLE_CYCLES;
    else if (settle_count != 3'd0)
        settle_count <= settle_count - 3'd1;
end

// Q reads, one joint a cycle into the CORDIC
always @(posedge clk) begin
    if (rst | stop) begin
        reading <= 1'b0;
        read_count <= 3'd0;
    end else if (launch) begin
        reading <= 1'b1;
        read_count <= 3'd0;
    end else if (reading) begin
        read_count <= read_count + 3'd1;
        if (read_count == 3'd6)
            reading <= 1'b0;
    end
end

always @(posedge clk) begin
    if (rst)
        angle_valid <= 1'b0;
    else
        angle_valid <= reading & ~stop;
end

// Schedule fetch
always @(posedge clk) begin
    if (rst | stop) begin
        waiting <= 1'b0;
        wait_count <= 4'd0;
        fetching <= 1'b0;
        step <= 8'd0;
    end else if (launch) begin
        waiting <= 1'b1;
        wait_count <= 4'd0;
        step <= 8'd0;
    end else begin
        if (waiting) begin
            wait_count <= wait_count + 4'd1;
            if (wait_count == FETCH_WAIT) begin
                waiting <= 1'b0;
                fetching <= 1'b1;
            end
        end
        if (advance) begin
            step <= step + 8'd1;
            if (schedule_last)
                fetching <= 1'b0;
        end
    end
end

// Passes
always @(posedge clk) begin
    if (rst | stop | launch) begin
        pending <= 1'b0;
        ready <= 1'b0;
        taken_count <= 4'd0;
        marker_delay <= 6'd0;
    end else begin
        marker_delay <= {marker_delay[4:0], advance & schedule_marker};
        if (advance & schedule_marker)
            pending <= 1'b1;
        else if (pass_taken)
            pending <= 1'b0;
        if (marker_delay[5])
            ready <= 1'b1;
        else if (pass_taken)
            ready <= 1'b0;
        if (pass_taken)
            taken_count <= taken_count + 4'd1;
    end
end

assign busy = running | (settle_count != 3'd0);
assign pass_ready = ready;
assign pass_index = taken_count;

// CORDIC
wire        cordic_valid;
wire [15:0] cordic_cos;
wire [15:0] cordic_sin;
wire [15:0] cordic_neg_sin;

rrt_cordic u_cordic (
    .clk       (clk),
    .rst       (rst),
    .flush     (stop),
    .in_valid  (angle_valid),
    .angle     (rf_rdata[15:0]),
    .out_valid (cordic_valid),
    .cosine    (cordic_cos),
    .sine      (cordic_sin),
    .neg_sine  (cordic_neg_sin)
);

always @(posedge clk) begin
    if (rst | launch)
        joint_count <= 3'd0;
    else if (cordic_valid)
        joint_count <= joint_count + 3'd1;
end

// JOINT COEFFICIENTS
reg [111:0] cos_q;
reg [111:0] sin_q;
reg [111:0] neg_sin_q;
reg [111:0] neg_twist_q;

genvar j;
generate
    for (j = 0; j < 7; j = j + 1) begin : g_joint
        wire [15:0] twist_sin = joint_sin[16*j +: 16];

        always @(posedge clk) begin
            if (cordic_valid && joint_count == j) begin
                cos_q[16*j +: 16] <= cordic_cos;
                sin_q[16*j +: 16] <= cordic_sin;
                neg_sin_q[16*j +: 16] <= cordic_neg_sin;
            end
        end

        always @(posedge clk) begin
            if (launch)
                neg_twist_q[16*j +: 16] <= twist_sin == 16'h8000 ? 16'h7fff : 16'd0 - twist_sin;
        end
    end
endgenerate

// ISSUE
// Lane fields: valid, kind, unit operand, read address, coefficient select,
// last term and write address.
reg [3:0]  issue_valid;
reg [7:0]  issue_kind;
reg [3:0]  issue_unit;
reg [3:0]  issue_last;
reg [23:0] issue_waddr;
reg [23:0] issue_raddr;
reg [27:0] issue_coeff;

genvar l;
generate
    for (l = 0; l < 4; l = l + 1) begin : g_issue
        wire [23:0] op = schedule_op[24*l +: 24];

        always @(posedge clk) begin
            if (rst | stop)
                issue_valid[l] <= 1'b0;
            else
                issue_valid[l] <= advance & op[0];
        end

        always @(posedge clk) begin
            if (advance) begin
                issue_kind[2*l +: 2] <= op[2:1];
                issue_unit[l] <= op[3];
                issue_coeff[7*l +: 7] <= op[16:10];
                issue_last[l] <= op[17];
                issue_waddr[6*l +: 6] <= op[23:18];
            end
        end

        if (l == 0) begin : g_read0
            always @(posedge clk) begin
                if (launch)
                    issue_raddr[5:0] <= Q_BASE;
                else if (reading)
                    issue_raddr[5:0] <= issue_raddr[5:0] + 6'd1;
                else if (advance)
                    issue_raddr[5:0] <= op[9:4];
            end
        end else begin : g_read
            always @(posedge clk) begin
                if (advance)
                    issue_raddr[6*l +: 6] <= op[9:4];
            end
        end
    end
endgenerate

assign rf_raddr = issue_raddr;

// MAC LANES
wire [3:0]  lane_write;
wire [23:0] lane_waddr;
wire [63:0] lane_result;

// The coefficient is chosen over two cycles. The register bank terms are
// selected in the issue cycle and held, and the operand stage picks between
// them and the joint's CORDIC results, which may arrive only then.
generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
        wire [6:0]  code = issue_coeff[7*l +: 7];
        wire [2:0]  joint = code[5:3];
        wire [3:0]  sphere = code[5:2];
        reg  [15:0] fixed;
        reg  [15:0] fixed_q;
        reg         cordic_q;
        reg  [1:0]  kind_q;
        reg  [2:0]  joint_q;
        reg  [15:0] coeff;

        // Select codes: joint terms at 0..55, sphere offsets from 64
        always @(*) begin
            if (code[6]) begin
                case (code[1:0])
                2'd0: fixed = sphere_ox[16*sphere +: 16];
                2'd1: fixed = sphere_oy[16*sphere +: 16];
                default: fixed = sphere_oz[16*sphere +: 16];
                endcase
            end else begin
                case (code[2:0])
                3'd3: fixed = joint_d[16*joint +: 16];
                3'd4: fixed = joint_a[16*joint +: 16];
                3'd5: fixed = joint_cos[16*joint +: 16];
                3'd6: fixed = joint_sin[16*joint +: 16];
                default: fixed = neg_twist_q[16*joint +: 16];
                endcase
            end
        end

        always @(posedge clk) begin
            fixed_q <= fixed;
            cordic_q <= ~code[6] & (code[2:0] < 3'd3);
            kind_q <= code[1:0];
            joint_q <= joint;
        end

        always @(*) begin
            if (!cordic_q)
                coeff = fixed_q;
            else if (kind_q == 2'd0)
                coeff = cos_q[16*joint_q +: 16];
            else if (kind_q == 2'd1)
                coeff = sin_q[16*joint_q +: 16];
            else
                coeff = neg_sin_q[16*joint_q +: 16];
        end

        rrt_mac u_mac (
            .clk        (clk),
            .rst        (rst),
            .op_valid   (issue_valid[l]),
            .op_kind    (issue_kind[2*l +: 2]),
            .op_unit    (issue_unit[l]),
            .op_last    (issue_last[l]),
            .op_waddr   (issue_waddr[6*l +: 6]),
            .rdata      (rf_rdata[16*l +: 16]),
            .coeff      (coeff),
            .write      (lane_write[l]),
            .write_addr (lane_waddr[6*l +: 6]),
            .result     (lane_result[16*l +: 16])
        );
    end
endgenerate

// WRITE PORTS
// The schedule never lets two lanes of one port write in the same cycle.
reg [1:0]  port_we;
reg [11:0] port_waddr;
reg [31:0] port_wdata;

genvar p;
generate
    for (p = 0; p < 2; p = p + 1) begin : g_port
        wire upper = lane_write[2*p + 1];

        always @(posedge clk) begin
            if (rst)
                port_we[p] <= 1'b0;
            else
                port_we[p] <= lane_write[2*p] | upper;
        end

        always @(posedge clk) begin
            if (lane_write[2*p] | upper) begin
                port_waddr[6*p +: 6] <= upper ? lane_waddr[6*(2*p+1) +: 6] : lane_waddr[6*(2*p) +: 6];
                port_wdata[16*p +: 16] <= upper ? lane_result[16*(2*p+1) +: 16] : lane_result[16*(2*p) +: 16];
            end
        end
    end
endgenerate

assign rf_we = port_we;
assign rf_waddr = port_waddr;
assign rf_wdata = port_wdata;

// START CHECK
// A start during a run would be dropped and leave its check waiting.
always @(posedge clk) begin
    if (!rst)
        assert (!(start && running));
end

endmodule
