// Nearest-node search over the key's bucket, its face neighbours or the whole tree.
module rrt_nn (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         key_direct,     // key from key_value, no register-file read
    input  wire [111:0] key_value,
    input  wire [5:0]   key_base,
    input  wire [9:0]   node_count,
    input  wire [255:0] occupied,
    output wire [17:0]  rf_raddr,
    input  wire [47:0]  rf_rdata,
    output wire         hash_ce,
    output wire [7:0]   hash_addr,
    input  wire [63:0]  hash_rdata,
    output wire [1:0]   node_ce,
    output wire [15:0]  node_addr,
    input  wire [255:0] node_rdata,
    output reg          done,
    output reg  [8:0]   nearest
);

    // KEY READ

    reg step1;                      // joints 0-2 on the read ports
    reg step2;                      // joints 3-5, bucket lookup
    reg step3;                      // joint 6

    reg direct;

    always @(posedge clk) begin
        if (rst) begin
            step1 <= 1'b0;
            step2 <= 1'b0;
            step3 <= 1'b0;
            direct <= 1'b0;
        end else begin
            step1 <= start;
            step2 <= step1;
            step3 <= step2;
            if (start)
                direct <= key_direct;
        end
    end

    // Joints 0-2 are addressed in the start cycle itself.
    wire [5:0] port3_joint = step1 ? 6'd3 : (step2 ? 6'd6 : 6'd0);
    wire [5:0] port4_joint = step1 ? 6'd4 : 6'd1;
    wire [5:0] port5_joint = step1 ? 6'd5 : 6'd2;

    assign rf_raddr = {key_base + port5_joint, key_base + port4_joint, key_base + port3_joint};

    // BUCKET LOOKUP

    wire [7:0] key_bucket;

    wire [2:0] axis0 = key_bucket[7:5];
    wire [2:0] axis1 = key_bucket[4:2];
    wire [1:0] axis2 = key_bucket[1:0];
    wire [2:0] axis0_down = axis0 - 3'd1;
    wire [2:0] axis0_up = axis0 + 3'd1;
    wire [2:0] axis1_down = axis1 - 3'd1;
    wire [2:0] axis1_up = axis1 + 3'd1;
    wire [1:0] axis2_down = axis2 - 2'd1;
    wire [1:0] axis2_up = axis2 + 2'd1;

    // occupancy around the key, bucket = {axis0, axis1, axis2}
    wire [31:0] plane = occupied[{axis0, 5'd0} +: 32];
    wire [3:0]  row = plane[{axis1, 2'd0} +: 4];
    wire [7:0]  column;
    wire [7:0]  line;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_cross
            wire [31:0] slice = occupied[32 * i +: 32];
            wire [3:0]  segment = plane[4 * i +: 4];

            assign column[i] = segment[axis2];
            assign line[i] = slice[{axis1, axis2}];
        end
    endgenerate

    wire own_occupied = row[axis2];
    wire [5:0] neighbour_occupied = {row[axis2_up], row[axis2_down], column[axis1_up], column[axis1_down], line[axis0_up], line[axis0_down]};
    wire scan_first = step2 && !own_occupied && (neighbour_occupied == 6'd0);

    wire [47:0] neighbour_bucket = {
        axis0, axis1, axis2_up,
        axis0, axis1, axis2_down,
        axis0, axis1_up, axis2,
        axis0, axis1_down, axis2,
        axis0_up, axis1, axis2,
        axis0_down, axis1, axis2
    };

    // BUCKET WALK

    reg  [5:0]  pending;            // occupied neighbours still to read
    reg         word_due;           // hash word on hash_rdata
    reg         slot_valid;         // bucket register issuing a slot
    reg  [2:0]  slot_next;
    reg  [2:0]  slot_left;          // slots after the one issued
    reg  [53:0] slots;

    wire [5:0] pick = pending & (~pending + 6'd1);
    reg  [7:0] pick_bucket;

    integer k;
    always @(*) begin
        pick_bucket = 8'd0;
        for (k = 0; k < 6; k = k + 1)
            if (pick[k])
                pick_bucket = pick_bucket | neighbour_bucket[8 * k +: 8];
    end

    // A read is started only if its word can load the bucket register as it arrives.
    // The register must be empty then or issuing its last slot.
    wire last_slot = slot_left == 3'd0;
    wire hash_read = (pending != 6'd0) && !word_due && (!slot_valid || slot_left[2:1] == 2'b00);
    wire walk_last = slot_valid && last_slot && (pending == 6'd0) && !word_due;

    assign hash_ce = step2 ? own_occupied : hash_read;
    assign hash_addr = step2 ? key_bucket : pick_bucket;

    always @(posedge clk) begin
        if (rst || start) begin
            pending <= 6'd0;
            word_due <= 1'b0;
            slot_valid <= 1'b0;
            slot_next <= 3'd0;
            slot_left <= 3'd0;
        end else begin
            if (step2 && !own_occupied)
                pending <= neighbour_occupied;
            else if (hash_read)
                pending <= pending & ~pick;

            word_due <= hash_ce;

            if (word_due)
                slot_valid <= 1'b1;
            else if (last_slot)
                slot_valid <= 1'b0;

            if (word_due) begin
                slot_next <= 3'd0;
                slot_left <= hash_rdata[56:54] - 3'd1;
            end else if (slot_valid) begin
                slot_next <= slot_next + 3'd1;
                slot_left <= slot_left - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (word_due)
            slots <= hash_rdata[53:0];
    end

    wire [8:0] slot_index = slots[9 * slot_next +: 9];

    // SCAN

    reg       scan_active;
    reg [7:0] scan_addr;

    wire [8:0] last_index = node_count[8:0] - 9'd1;
    wire       scan_end = scan_addr == last_index[8:1];
    wire       scan_go = scan_active || scan_first;

    // Both node macros read address 0 in the lookup cycle, before the mode is known.
    wire scan_read = step2 || scan_active;

    always @(posedge clk) begin
        if (rst || start) begin
            scan_active <= 1'b0;
            scan_addr <= 8'd0;
        end else if (scan_read) begin
            scan_active <= scan_go && !scan_end;
            scan_addr <= scan_addr + 8'd1;
        end
    end

    // NODE READS

    wire [7:0] read_addr = scan_read ? scan_addr : slot_index[8:1];

    assign node_ce = scan_read ? 2'b11 : {slot_valid & slot_index[0], slot_valid & ~slot_index[0]};
    assign node_addr = {read_addr, read_addr};

    reg [1:0] issue_valid;
    reg       issue_last;
    reg [7:0] issue_addr;

    always @(posedge clk) begin
        if (rst || start) begin
            issue_valid <= 2'b00;
            issue_last <= 1'b0;
        end else if (scan_read) begin
            issue_valid <= {scan_go && !(scan_end && node_count[0]), scan_go};
            issue_last <= scan_go && scan_end;
        end else begin
            issue_valid <= node_ce;
            issue_last <= walk_last;
        end
    end

    always @(posedge clk) begin
        issue_addr <= read_addr;
    end

    // DISTANCES

    wire       result_valid;
    wire       result_last;
    wire [8:0] best_index;

    rrt_distance u_distance (
        .clk          (clk),
        .rst          (rst),
        .clear        (start),
        .key_load     ({step3, step2, step1} & {3{!direct}}),
        .rf_rdata     (rf_rdata),
        .key_direct   (start && key_direct),
        .key_value    (key_value),
        .key_bucket   (key_bucket),
        .cand_valid   (issue_valid),
        .cand_addr    (issue_addr),
        .cand_last    (issue_last),
        .node_rdata   (node_rdata),
        .result_valid (result_valid),
        .result_last  (result_last),
        .best_index   (best_index)
    );

    always @(posedge clk) begin
        if (rst)
            done <= 1'b0;
        else
            done <= result_last;
    end

    always @(*) begin
        nearest = best_index;
    end

    // LATENCY CHECK

    // The first compare comes 10 cycles after start for the own bucket, 11 for neighbours
    // and 8 for a scan. These flops feed only the assertion and are removed in synthesis.
    reg [3:0] age;
    reg [3:0] first_age;

    always @(posedge clk) begin
        if (rst)
            age <= 4'd0;
        else if (start)
            age <= 4'd1;
        else if (age != 4'd0 && age != 4'd15)
            age <= age + 4'd1;

        if (rst)
            first_age <= 4'd15;
        else if (step2)
            first_age <= own_occupied ? 4'd10 : (scan_first ? 4'd8 : 4'd11);
    end

    always @(posedge clk) begin
        if (!rst && age >= 4'd3 && age < first_age)
            assert (!result_valid);
        if (!rst && age >= 4'd3 && age == first_age)
            assert (result_valid);
    end

endmodule
