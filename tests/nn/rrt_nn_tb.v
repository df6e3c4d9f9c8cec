module rrt_nn_tb;

    localparam OP_CLEAR = 4'd1;
    localparam OP_NODE = 4'd2;
    localparam OP_HASH = 4'd3;
    localparam OP_SEARCH = 4'd4;
    localparam OP_ABORT = 4'd5;
    localparam OP_END = 4'd15;
    localparam MAX_COMMANDS = 1 << 16;
    localparam TIMEOUT = 400;

    reg clk = 1'b0;

    always #1 clk = ~clk;

    // DUT

    reg          rst;
    reg          start;
    reg  [5:0]   key_base;
    reg  [9:0]   node_count;
    reg  [255:0] occupied;
    wire [17:0]  rf_raddr;
    wire [47:0]  rf_rdata;
    wire         hash_ce;
    wire [7:0]   hash_addr;
    reg  [63:0]  hash_rdata;
    wire [1:0]   node_ce;
    wire [15:0]  node_addr;
    reg  [255:0] node_rdata;
    wire         done;
    wire [8:0]   nearest;
    reg          key_direct;
    reg  [111:0] search_key;

    rrt_nn dut (
        .clk        (clk),
        .rst        (rst),
        .start      (start),
        .key_direct (key_direct),
        .key_value  (search_key),
        .key_base   (key_base),
        .node_count (node_count),
        .occupied   (occupied),
        .rf_raddr   (rf_raddr),
        .rf_rdata   (rf_rdata),
        .hash_ce    (hash_ce),
        .hash_addr  (hash_addr),
        .hash_rdata (hash_rdata),
        .node_ce    (node_ce),
        .node_addr  (node_addr),
        .node_rdata (node_rdata),
        .done       (done),
        .nearest    (nearest)
    );

    integer errors = 0;

    // REGISTER FILE

    // The search owns ports 3-5 in the start cycle and the two after it. In every other
    // cycle, and in a search with the direct key, another unit has them, so the bus
    // carries X for the search.
    reg [15:0] regs [0:47];
    reg [2:0]  owner;
    reg        port_owned;
    reg [17:0] port_addr;

    always @(posedge clk) begin
        owner <= {owner[1:0], start & !key_direct};
        port_owned <= (start & !key_direct) | owner[0] | owner[1];
        port_addr <= rf_raddr;
        if ((start | owner[0] | owner[1]) && ^rf_raddr === 1'bx) begin
            $display("ERROR: read address unknown at %0t", $time);
            errors = errors + 1;
        end
    end

    assign rf_rdata = port_owned ? {regs[port_addr[17:12]], regs[port_addr[11:6]], regs[port_addr[5:0]]} : 48'bx;

    // MACROS

    reg [63:0]  hash_mem [0:255];
    reg [127:0] node_mem0 [0:255];
    reg [127:0] node_mem1 [0:255];
    reg [8:0]   last_index;

    integer hash_reads;
    integer node_reads;

    always @(posedge clk) begin
        if (hash_ce === 1'b1) begin
            hash_rdata <= hash_mem[hash_addr];
            hash_reads = hash_reads + 1;
            if (^hash_addr === 1'bx || occupied[hash_addr] !== 1'b1) begin
                $display("ERROR: hash read of bucket %h, not occupied, at %0t", hash_addr, $time);
                errors = errors + 1;
            end
        end else begin
            hash_rdata <= 64'bx;
            if (hash_ce !== 1'b0 && !rst) begin
                $display("ERROR: hash_ce unknown at %0t", $time);
                errors = errors + 1;
            end
        end
    end

    always @(posedge clk) begin
        last_index = node_count[8:0] - 9'd1;
        if (node_ce[0] === 1'b1) begin
            node_rdata[127:0] <= node_mem0[node_addr[7:0]];
            node_reads = node_reads + 1;
        end else begin
            node_rdata[127:0] <= 128'bx;
        end
        if (node_ce[1] === 1'b1) begin
            node_rdata[255:128] <= node_mem1[node_addr[15:8]];
            node_reads = node_reads + 1;
        end else begin
            node_rdata[255:128] <= 128'bx;
        end
        if (!rst && (^node_ce === 1'bx)) begin
            $display("ERROR: node_ce unknown at %0t", $time);
            errors = errors + 1;
        end
        if ((node_ce[0] === 1'b1 && (^node_addr[7:0] === 1'bx || node_addr[7:0] > last_index[8:1])) ||
            (node_ce[1] === 1'b1 && (^node_addr[15:8] === 1'bx || node_addr[15:8] > last_index[8:1]))) begin
            $display("ERROR: node read at %h/%h beyond the tree of %0d at %0t", node_addr[7:0], node_addr[15:8], node_count, $time);
            errors = errors + 1;
        end
    end

    // DISTANCE MONITOR

    // Every distance leaving the carry-save tree is checked against a direct sum.
    reg [127:0] node_word;
    reg [65:0]  rows;
    reg [15:0]  delta;
    reg [33:0]  reference;
    reg [33:0]  distance;
    integer     lane;
    integer     joint;
    integer     term;
    integer     distances;

    always @(negedge clk) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            if (!rst && dut.u_distance.total_valid[lane] === 1'b1) begin
                node_word = lane ? node_mem1[dut.u_distance.total_addr] : node_mem0[dut.u_distance.total_addr];
                reference = 34'd0;
                for (joint = 0; joint < 7; joint = joint + 1) begin
                    delta = search_key[16 * joint +: 16] - node_word[16 * joint +: 16];
                    term = $signed(delta);
                    term = term * term;
                    reference = reference + term;
                end
                rows = dut.u_distance.lane_total[66 * lane +: 66];
                distance = rows[32:0] + rows[65:33];
                distances = distances + 1;
                if (distance !== reference) begin
                    $display("ERROR: node %0d distance %0d, expected %0d at %0t",
                             {dut.u_distance.total_addr, lane[0]}, distance, reference, $time);
                    errors = errors + 1;
                end
            end
        end
    end

    // COMMANDS

    reg [191:0] commands [0:MAX_COMMANDS - 1];
    reg [191:0] command;
    reg [8:0]   expected;
    reg [33:0]  expected_distance;
    reg [33:0]  best_distance;
    reg [1:0]   mode;
    reg [8:0]   held;
    reg         held_valid;

    integer pc;
    integer cycle;
    integer first;
    integer j;
    integer searches;
    integer aborts;
    integer mode_count [0:2];
    integer mode_cycles [0:2];
    integer mode_min [0:2];
    integer mode_max [0:2];
    integer first_min [0:2];
    integer first_max [0:2];
    integer gap;
    reg [8*256-1:0] vectors;

    task load_key;
        input [111:0] key;
        input [5:0]   base;
        begin
            for (j = 0; j < 48; j = j + 1)
                regs[j] = $random;
            for (j = 0; j < 7; j = j + 1)
                regs[base + j] = key[16 * j +: 16];
            key_base = base;
            search_key = key;
        end
    endtask

    // Start a search and count the cycles to done and to the first compare.
    task search;
        begin
            start = 1'b1;
            if (held_valid && nearest !== held) begin
                $display("ERROR: nearest changed from %0d to %0d before start at %0t", held, nearest, $time);
                errors = errors + 1;
            end
            cycle = 0;
            first = -1;
            @(negedge clk);
            start = 1'b0;
            cycle = 1;
            while (done !== 1'b1 && cycle < TIMEOUT) begin
                if (first < 0 && dut.result_valid === 1'b1)
                    first = cycle;
                @(negedge clk);
                cycle = cycle + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("ERROR: no +vectors=FILE");
            $finish;
        end
        $readmemh(vectors, commands);

        for (j = 0; j < 3; j = j + 1) begin
            mode_count[j] = 0;
            mode_cycles[j] = 0;
            mode_min[j] = 1 << 30;
            mode_max[j] = 0;
            first_min[j] = 1 << 30;
            first_max[j] = 0;
        end
        searches = 0;
        distances = 0;
        aborts = 0;
        hash_reads = 0;
        node_reads = 0;
        held_valid = 1'b0;
        held = 9'd0;

        rst = 1'b1;
        start = 1'b0;
        key_direct = 1'b0;
        key_base = 6'd0;
        node_count = 10'd1;
        occupied = 256'd0;
        owner = 3'd0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        for (pc = 0; pc < MAX_COMMANDS; pc = pc + 1) begin
            command = commands[pc];
            case (command[191:188])
                OP_CLEAR: begin
                    occupied = 256'd0;
                end
                OP_NODE: begin
                    if (command[128])
                        node_mem1[command[136:129]] = command[127:0];
                    else
                        node_mem0[command[136:129]] = command[127:0];
                end
                OP_HASH: begin
                    hash_mem[command[135:128]] = command[63:0];
                    occupied[command[135:128]] = 1'b1;
                end
                OP_SEARCH: begin
                    expected = command[136:128];
                    expected_distance = command[173:140];
                    mode = command[138:137];
                    node_count = command[127:118];
                    load_key(command[111:0], command[117:112]);
                    key_direct = searches % 2;
                    search;
                    searches = searches + 1;
                    best_distance = dut.u_distance.best_x[41:9] + dut.u_distance.best_y;
                    if (done !== 1'b1) begin
                        $display("ERROR: search %0d timed out", searches);
                        errors = errors + 1;
                    end else if (nearest !== expected || best_distance !== expected_distance) begin
                        $display("ERROR: search %0d (%0d nodes, mode %0d) gave %0d at %0d, expected %0d at %0d",
                                 searches, node_count, mode, nearest, best_distance, expected, expected_distance);
                        errors = errors + 1;
                    end
                    if (mode <= 2'd2) begin
                        mode_count[mode] = mode_count[mode] + 1;
                        mode_cycles[mode] = mode_cycles[mode] + cycle;
                        if (cycle < mode_min[mode])
                            mode_min[mode] = cycle;
                        if (cycle > mode_max[mode])
                            mode_max[mode] = cycle;
                        if (first < first_min[mode])
                            first_min[mode] = first;
                        if (first > first_max[mode])
                            first_max[mode] = first;
                    end
                    held = nearest;
                    held_valid = 1'b1;

                    // start again in the done cycle itself, or a few cycles later
                    gap = $random & 3;
                    if (gap != 0) begin
                        @(negedge clk);
                        if (done !== 1'b0) begin
                            $display("ERROR: done longer than one cycle after search %0d", searches);
                            errors = errors + 1;
                        end
                        repeat (gap - 1) @(negedge clk);
                    end
                end
                OP_ABORT: begin
                    node_count = command[127:118];
                    load_key(command[111:0], command[117:112]);
                    start = 1'b1;
                    @(negedge clk);
                    start = 1'b0;
                    repeat (command[135:128]) @(negedge clk);
                    rst = 1'b1;
                    repeat (2) @(negedge clk);
                    rst = 1'b0;
                    held_valid = 1'b0;
                    aborts = aborts + 1;
                    @(negedge clk);
                end
                OP_END: begin
                    pc = MAX_COMMANDS;
                end
                default: begin
                    $display("ERROR: bad command %h at %0d", command, pc);
                    errors = errors + 1;
                    pc = MAX_COMMANDS;
                end
            endcase
        end

        for (j = 0; j < 3; j = j + 1)
            if (mode_count[j] > 0)
                $display("%-10s %5d searches, start to done %0d..%0d cycles (mean %0.1f), first compare in cycle %0d..%0d",
                         j == 0 ? "own" : (j == 1 ? "neighbour" : "scan"), mode_count[j], mode_min[j], mode_max[j],
                         1.0 * mode_cycles[j] / mode_count[j], first_min[j], first_max[j]);
        $display("%0d searches, %0d aborted by reset, %0d hash reads, %0d node reads, %0d distances checked",
                 searches, aborts, hash_reads, node_reads, distances);
        if (errors == 0 && searches > 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
