// Squared distances from the search key to two node lanes, and their running minimum.
module rrt_distance (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,          // start of a search
    input  wire [2:0]   key_load,       // joints 0-2, 3-5 and 6 on the read ports
    input  wire [47:0]  rf_rdata,
    input  wire         key_direct,     // whole key from key_value
    input  wire [111:0] key_value,
    output wire [7:0]   key_bucket,
    input  wire [1:0]   cand_valid,     // node words on node_rdata this cycle
    input  wire [7:0]   cand_addr,      // their macro address, index = {addr, lane}
    input  wire         cand_last,
    input  wire [255:0] node_rdata,
    output wire         result_valid,   // a distance is compared this cycle
    output wire         result_last,
    output wire [8:0]   best_index
);

    // KEY

    reg [111:0] key;

    always @(posedge clk) begin
        if (key_direct)
            key <= key_value;
        if (key_load[0])
            key[47:0] <= rf_rdata;
        if (key_load[1])
            key[95:48] <= rf_rdata;
        if (key_load[2])
            key[111:96] <= rf_rdata[15:0];
    end

    assign key_bucket = {key[15:13], key[31:29], key[47:46]};

    // STAGE TAGS

    reg [1:0] node_valid;
    reg [1:0] diff_valid;
    reg [1:0] square_valid;
    reg [1:0] total_valid;
    reg       winner_valid;
    reg       node_last;
    reg       diff_last;
    reg       square_last;
    reg       total_last;
    reg       winner_last;
    reg [7:0] node_addr;
    reg [7:0] diff_addr;
    reg [7:0] square_addr;
    reg [7:0] total_addr;

    always @(posedge clk) begin
        if (rst || clear) begin
            node_valid <= 2'b00;
            diff_valid <= 2'b00;
            square_valid <= 2'b00;
            total_valid <= 2'b00;
            winner_valid <= 1'b0;
            node_last <= 1'b0;
            diff_last <= 1'b0;
            square_last <= 1'b0;
            total_last <= 1'b0;
            winner_last <= 1'b0;
        end else begin
            node_valid <= cand_valid;
            diff_valid <= node_valid;
            square_valid <= diff_valid;
            total_valid <= square_valid;
            winner_valid <= |total_valid;
            node_last <= cand_last;
            diff_last <= node_last;
            square_last <= diff_last;
            total_last <= square_last;
            winner_last <= total_last;
        end
    end

    always @(posedge clk) begin
        node_addr <= cand_addr;
        diff_addr <= node_addr;
        square_addr <= diff_addr;
        total_addr <= square_addr;
    end

    assign result_valid = winner_valid;
    assign result_last = winner_last;

    // CARRY-SAVE ARITHMETIC

    // three rows to two, modulo 2^44
    function [87:0] compress;
        input [43:0] a;
        input [43:0] b;
        input [43:0] c;
        begin
            compress[43:0] = a ^ b ^ c;
            compress[87:44] = {(a[42:0] & b[42:0]) | (a[42:0] & c[42:0]) | (b[42:0] & c[42:0]), 1'b0};
        end
    endfunction

    // Whether a + b < c + d, for sums below 2^42. The sign of a + b + ~c + ~d + 2 needs only
    // the carry into bit 43, written as a compare so that synthesis builds a carry tree and
    // not a ripple adder. The two ones go into the free bit 0 of the carry rows.
    function less;
        input [43:0] a;
        input [43:0] b;
        input [43:0] c;
        input [43:0] d;
        reg [87:0] first;
        reg [87:0] second;
        reg [43:0] sum_row;
        reg [43:0] carry_row;
        begin
            first = compress(a, b, ~c);
            second = compress(first[43:0], first[87:44] | 44'd1, ~d);
            sum_row = second[43:0];
            carry_row = second[87:44] | 44'd1;
            less = sum_row[43] ^ carry_row[43] ^ (sum_row[42:0] > ~carry_row[42:0]);
        end
    endfunction

    // LANES

    wire [131:0] lane_total;            // lane l: two rows of 33 bits at [66l+65:66l]

    genvar lane;
    genvar joint;
    genvar bit_pair;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            reg  [111:0] node;
            reg  [167:0] diff;          // per joint: low byte, borrow, sign, high byte without and with borrow
            reg  [433:0] square;        // two carry-save rows of 31 bits per joint
            reg  [65:0]  total;         // two carry-save rows of 33 bits
            wire [167:0] diff_next;
            wire [433:0] square_next;

            for (joint = 0; joint < 7; joint = joint + 1) begin : g_joint
                wire [15:0]  key_angle = key[16 * joint +: 16];
                wire [15:0]  node_angle = node[16 * joint +: 16];
                wire [8:0]   low_delta = {1'b0, key_angle[7:0]} - {1'b0, node_angle[7:0]};
                wire [7:0]   high_delta = key_angle[15:8] - node_angle[15:8];
                wire [7:0]   high_borrow = key_angle[15:8] + ~node_angle[15:8];
                wire         borrow = low_delta[8];
                wire         sign = borrow ? high_borrow[7] : high_delta[7];
                wire [23:0]  split = diff[24 * joint +: 24];
                wire         negative = split[9];
                wire [14:0]  magnitude = {split[8] ? split[23:17] : split[16:10], split[7:0]};
                wire [395:0] rows;

                // A negative difference d is kept as m = ~d, and |d|^2 = m^2 + 2m + 1. The high
                // byte is formed for both borrows and chosen in the next cycle, because a 16-bit
                // ripple subtract and the complement after it do not fit one cycle.
                assign diff_next[24 * joint +: 24] = {
                    high_borrow[6:0] ^ {7{high_borrow[7]}},
                    high_delta[6:0] ^ {7{high_delta[7]}},
                    sign,
                    borrow,
                    low_delta[7:0] ^ {8{sign}}
                };

                // folded square, row i = m[i] * (4 * (m >> (i + 1)) + 1) << 2i, with rows i and
                // i + 8 sharing one row because they never overlap, and 2m + 1 for a negative d
                wire [43:0] wide = {29'd0, magnitude};

                for (bit_pair = 0; bit_pair < 8; bit_pair = bit_pair + 1) begin : g_row
                    wire [43:0] low_part = ((wide >> (bit_pair + 1)) << 2) | 44'd1;
                    wire [43:0] low_row = magnitude[bit_pair] ? low_part << (2 * bit_pair) : 44'd0;
                    wire [43:0] high_row;

                    if (bit_pair < 7) begin : g_high
                        wire [43:0] high_part = ((wide >> (bit_pair + 9)) << 2) | 44'd1;

                        assign high_row = magnitude[bit_pair + 8] ? high_part << (2 * bit_pair + 16) : 44'd0;
                    end else begin : g_none
                        assign high_row = 44'd0;
                    end

                    assign rows[44 * bit_pair +: 44] = low_row | high_row;
                end

                assign rows[395:352] = negative ? {28'd0, magnitude, 1'b1} : 44'd0;

                // nine rows to two
                wire [87:0] level1_a = compress(rows[43:0], rows[87:44], rows[131:88]);
                wire [87:0] level1_b = compress(rows[175:132], rows[219:176], rows[263:220]);
                wire [87:0] level1_c = compress(rows[307:264], rows[351:308], rows[395:352]);
                wire [87:0] level2_a = compress(level1_a[43:0], level1_a[87:44], level1_b[43:0]);
                wire [87:0] level2_b = compress(level1_b[87:44], level1_c[43:0], level1_c[87:44]);
                wire [87:0] level3 = compress(level2_a[43:0], level2_a[87:44], level2_b[43:0]);
                wire [87:0] level4 = compress(level3[43:0], level3[87:44], level2_b[87:44]);

                // a square is at most 2^30, so both rows fit 31 bits
                assign square_next[62 * joint +: 62] = {level4[74:44], level4[30:0]};
            end

            // fourteen rows to two
            wire [43:0] row0 = {13'd0, square[30:0]};
            wire [43:0] row1 = {13'd0, square[61:31]};
            wire [43:0] row2 = {13'd0, square[92:62]};
            wire [43:0] row3 = {13'd0, square[123:93]};
            wire [43:0] row4 = {13'd0, square[154:124]};
            wire [43:0] row5 = {13'd0, square[185:155]};
            wire [43:0] row6 = {13'd0, square[216:186]};
            wire [43:0] row7 = {13'd0, square[247:217]};
            wire [43:0] row8 = {13'd0, square[278:248]};
            wire [43:0] row9 = {13'd0, square[309:279]};
            wire [43:0] row10 = {13'd0, square[340:310]};
            wire [43:0] row11 = {13'd0, square[371:341]};
            wire [43:0] row12 = {13'd0, square[402:372]};
            wire [43:0] row13 = {13'd0, square[433:403]};

            wire [87:0] merge1_a = compress(row0, row1, row2);
            wire [87:0] merge1_b = compress(row3, row4, row5);
            wire [87:0] merge1_c = compress(row6, row7, row8);
            wire [87:0] merge1_d = compress(row9, row10, row11);
            wire [87:0] merge2_a = compress(merge1_a[43:0], merge1_a[87:44], merge1_b[43:0]);
            wire [87:0] merge2_b = compress(merge1_b[87:44], merge1_c[43:0], merge1_c[87:44]);
            wire [87:0] merge2_c = compress(merge1_d[43:0], merge1_d[87:44], row12);
            wire [87:0] merge3_a = compress(merge2_a[43:0], merge2_a[87:44], merge2_b[43:0]);
            wire [87:0] merge3_b = compress(merge2_b[87:44], merge2_c[43:0], merge2_c[87:44]);
            wire [87:0] merge4 = compress(merge3_a[43:0], merge3_a[87:44], merge3_b[43:0]);
            wire [87:0] merge5 = compress(merge4[43:0], merge4[87:44], merge3_b[87:44]);
            wire [87:0] merge6 = compress(merge5[43:0], merge5[87:44], row13);

            always @(posedge clk) begin
                if (cand_valid[lane])
                    node <= node_rdata[128 * lane +: 112];
                diff <= diff_next;
                square <= square_next;
                total <= {merge6[76:44], merge6[32:0]};
            end

            assign lane_total[66 * lane +: 66] = total;
        end
    endgenerate

    // LANE COMPARE

    // Distances stay in two rows to the end. Both lanes carry one address, so the even lane
    // wins a tie and the odd lane is taken only when strictly nearer.
    wire [32:0] even_x = lane_total[32:0];
    wire [32:0] even_y = lane_total[65:33];
    wire [32:0] odd_x = lane_total[98:66];
    wire [32:0] odd_y = lane_total[131:99];

    wire odd_first = less({11'd0, odd_x}, {11'd0, odd_y}, {11'd0, even_x}, {11'd0, even_y});
    wire take_odd = total_valid[1] & (~total_valid[0] | odd_first);

    reg [41:0] winner_x;                // first row and index
    reg [32:0] winner_y;

    always @(posedge clk) begin
        winner_x <= {take_odd ? odd_x : even_x, total_addr, take_odd};
        winner_y <= take_odd ? odd_y : even_y;
    end

    // RUNNING MINIMUM

    // The index sits below the first row, so one strict compare applies the (distance, index) rule.
    reg        best_valid;
    reg [41:0] best_x;
    reg [32:0] best_y;

    wire winner_first = less({2'b00, winner_x}, {2'b00, winner_y, 9'd0}, {2'b00, best_x}, {2'b00, best_y, 9'd0});
    wire take_winner = winner_valid & (~best_valid | winner_first);

    always @(posedge clk) begin
        if (rst || clear)
            best_valid <= 1'b0;
        else if (take_winner)
            best_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (take_winner) begin
            best_x <= winner_x;
            best_y <= winner_y;
        end
    end

    assign best_index = best_x[8:0];

endmodule
