// Testbench for the register-port crossing under random clocks and resets.
`timescale 1ps/1ps
module tb_rrt_regport;

    parameter integer CORE_PERIOD = 938;
    parameter integer REG_PERIOD = 4000;
    parameter integer JITTER = 60;              // per half period, either way
    parameter integer CORE_RESET_PS = 15008;    // 16 core cycles, longer than 3 port cycles
    parameter integer REG_RESET_PS = 12000;     // 3 port cycles
    parameter integer ACCESSES = 6000;
    parameter integer RESET_ONE_IN = 5;         // chance of a reset per access
    parameter integer REQUIRE_COVERAGE = 1;

    localparam integer TIMEOUT_CYCLES = 400;
    localparam integer MAX_ID = 65536;

    integer seed;
    integer errors;

    // CLOCKS AND RESET PINS
    reg clk_core;
    reg clk_reg;
    reg rst_core_n;
    reg rst_reg_n;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors = 0;
        clk_core = 1'b0;
        clk_reg = 1'b0;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
    end

    function integer jitter;
        input integer dummy;
        begin
            jitter = $random(seed) % (JITTER + 1);
        end
    endfunction

    initial begin
        #(1 + ({$random(seed)} % CORE_PERIOD));
        forever begin
            #(CORE_PERIOD / 2 + jitter(0));
            clk_core = ~clk_core;
        end
    end

    initial begin
        #(1 + ({$random(seed)} % REG_PERIOD));
        forever begin
            #(REG_PERIOD / 2 + jitter(0));
            clk_reg = ~clk_reg;
        end
    end

    wire rst_core;
    wire rst_reg;

    rrt_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_mode (1'b0),
        .rst       (rst_core)
    );

    rrt_reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_n     (rst_reg_n),
        .scan_mode (1'b0),
        .rst       (rst_reg)
    );

    // DUT
    reg         reg_req;
    reg         reg_write;
    reg  [11:0] reg_addr;
    reg  [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        acc_valid;
    wire        acc_write;
    wire [11:0] acc_addr;
    wire [31:0] acc_wdata;
    reg  [31:0] acc_rdata;

    rrt_regport dut (
        .clk_reg        (clk_reg),
        .rst_reg        (rst_reg),
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .rst_core_n_pin (rst_core_n),
        .scan_mode      (1'b0),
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

    // RESET WINDOWS
    // A window runs from the pin falling until both sides have left the reset.
    wire core_reset_seen = dut.core_reset_seen;
    wire core_window = ~rst_core_n | rst_core | core_reset_seen;
    wire reg_window = ~rst_reg_n | rst_reg;

    // CORE-SIDE REGISTER MODEL
    // Sixteen words with non-zero reset values, so that a read of 0 can only
    // be a cancelled access.
    reg  [31:0] words [0:15];
    integer     word_index;

    function [31:0] reset_word;
        input integer index;
        begin
            reset_word = 32'hA5000000 | index;
        end
    endfunction

    always @(posedge clk_core) begin
        if (rst_core) begin
            for (word_index = 0; word_index < 16; word_index = word_index + 1) begin
                words[word_index] <= reset_word(word_index);
            end
        end else if (acc_valid) begin
            if (acc_write) begin
                words[acc_addr[5:2]] <= acc_wdata;
            end
            acc_rdata <= acc_write ? 32'd0 : words[acc_addr[5:2]];
        end
    end

    // ACCESS RECORDS
    reg        sent_write [0:MAX_ID-1];
    reg [11:0] sent_addr [0:MAX_ID-1];
    reg [31:0] sent_wdata [0:MAX_ID-1];
    reg        performed [0:MAX_ID-1];
    time       raised_at [0:MAX_ID-1];
    time       begun_at [0:MAX_ID-1];
    reg        begun;
    integer    last_performed;
    integer    performed_count;
    time       core_reset_began;
    reg        acc_valid_before;

    initial begin
        last_performed = 0;
        performed_count = 0;
        core_reset_began = 0;
        acc_valid_before = 1'b0;
    end

    always @(posedge rst_core) begin
        core_reset_began = $time;
    end

    // CORE-SIDE CHECKS
    integer id;

    always @(posedge clk_core) begin
        acc_valid_before <= acc_valid;
        if (acc_valid & ~rst_core) begin
            id = acc_wdata[31:16];
            if (acc_valid_before) begin
                $display("ERROR %0t: acc_valid high for two cycles", $time);
                errors = errors + 1;
            end
            if (performed[id]) begin
                $display("ERROR %0t: access %0d performed twice", $time, id);
                errors = errors + 1;
            end
            if (id <= last_performed) begin
                $display("ERROR %0t: access %0d performed after access %0d", $time, id, last_performed);
                errors = errors + 1;
            end
            if (begun_at[id] < core_reset_began) begin
                $display("ERROR %0t: access %0d begun before a core reset was replayed after it", $time, id);
                errors = errors + 1;
            end
            if (acc_write !== sent_write[id] || acc_addr !== sent_addr[id] || acc_wdata !== sent_wdata[id]) begin
                $display("ERROR %0t: access %0d arrived as write=%b addr=%h data=%h", $time, id, acc_write, acc_addr, acc_wdata);
                errors = errors + 1;
            end
            performed[id] = 1'b1;
            last_performed = id;
            performed_count = performed_count + 1;
        end
    end

    // MASTER
    localparam [2:0] M_IDLE = 3'd0;
    localparam [2:0] M_REQUEST = 3'd1;
    localparam [2:0] M_HOLD = 3'd2;
    localparam [2:0] M_DROP = 3'd3;

    reg  [2:0]  master_state;
    integer     wait_cycles;
    integer     timer;
    integer     current;
    reg         hit_core;
    reg         hit_reg;
    reg  [31:0] expected;
    reg         expected_known;
    reg  [31:0] shadow [0:15];
    reg         known [0:15];
    integer     completed;
    integer     clean_reads;
    integer     cancelled;
    integer     abandoned;
    time        latency_sum;
    integer     latency_count;
    event       access_raised;
    reg         waited;
    integer     waited_clean;

    initial begin
        master_state = M_IDLE;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 12'd0;
        reg_wdata = 32'd0;
        wait_cycles = 0;
        current = 0;
        completed = 0;
        clean_reads = 0;
        cancelled = 0;
        abandoned = 0;
        waited_clean = 0;
        latency_sum = 0;
        latency_count = 0;
        for (word_index = 0; word_index < 16; word_index = word_index + 1) begin
            shadow[word_index] = reset_word(word_index);
            known[word_index] = 1'b1;
        end
        for (id = 0; id < MAX_ID; id = id + 1) begin
            performed[id] = 1'b0;
            raised_at[id] = 0;
            begun_at[id] = 0;
        end
    end

    // A core reset returns every word to its reset value.
    always @(negedge rst_core_n) begin
        for (word_index = 0; word_index < 16; word_index = word_index + 1) begin
            shadow[word_index] = reset_word(word_index);
            known[word_index] = 1'b1;
        end
    end

    always @(posedge clk_reg) begin
        if (rst_reg !== 1'b0) begin
            if (master_state != M_IDLE) begin
                abandoned = abandoned + 1;
                if (sent_write[current]) begin
                    known[sent_addr[current][5:2]] = 1'b0;
                end
            end
            master_state <= M_IDLE;
            reg_req <= 1'b0;
            wait_cycles = {$random(seed)} % 3;
        end else begin
            // A reset counts against an access only once the port has begun it.
            if (dut.capture_request) begin
                begun = 1'b1;
                begun_at[current] = $time;
                expected = shadow[sent_addr[current][5:2]];
                expected_known = known[sent_addr[current][5:2]];
                if (master_state != M_REQUEST) begin
                    $display("ERROR %0t: port began an access the master did not raise", $time);
                    errors = errors + 1;
                end
                if (core_reset_seen) begin
                    $display("ERROR %0t: port began access %0d while the core reset was seen", $time, current);
                    errors = errors + 1;
                end
            end
            if (begun) begin
                hit_core = hit_core | core_window;
                hit_reg = hit_reg | reg_window;
            end else if (master_state == M_REQUEST && core_reset_seen) begin
                waited = 1'b1;
            end
            case (master_state)
                M_IDLE: begin
                    if (wait_cycles > 0) begin
                        wait_cycles = wait_cycles - 1;
                    end else if (~reg_ack && current + 1 < MAX_ID && completed < ACCESSES) begin
                        current = current + 1;
                        sent_write[current] = $random(seed);
                        sent_addr[current] = {6'd0, $random(seed)} & 12'h03F;
                        sent_wdata[current] = {current[15:0], 16'd0};
                        sent_wdata[current][15:0] = $random(seed);
                        begun = 1'b0;
                        waited = 1'b0;
                        raised_at[current] = $time;
                        hit_core = 1'b0;
                        hit_reg = 1'b0;
                        reg_write <= sent_write[current];
                        reg_addr <= sent_addr[current];
                        reg_wdata <= sent_wdata[current];
                        reg_req <= 1'b1;
                        timer = 0;
                        master_state <= M_REQUEST;
                        -> access_raised;
                    end
                end
                M_REQUEST: begin
                    timer = timer + 1;
                    if (reg_ack & ~begun) begin
                        $display("ERROR %0t: access %0d acknowledged before the port began it", $time, current);
                        errors = errors + 1;
                    end
                    if (reg_ack) begin
                        latency_sum = latency_sum + ($time - raised_at[current]);
                        latency_count = latency_count + 1;
                        if (hit_core | hit_reg) begin
                            if (reg_rdata === 32'd0 && !sent_write[current]) begin
                                cancelled = cancelled + 1;
                            end else if (!sent_write[current] && expected_known && reg_rdata !== expected) begin
                                $display("ERROR %0t: read %0d of %h gave %h, expected %h or 0", $time, current, sent_addr[current], reg_rdata, expected);
                                errors = errors + 1;
                            end
                            if (sent_write[current] && !hit_core) begin
                                known[sent_addr[current][5:2]] = 1'b0;
                            end
                        end else begin
                            if (!performed[current]) begin
                                $display("ERROR %0t: access %0d acknowledged but never performed", $time, current);
                                errors = errors + 1;
                            end
                            if (sent_write[current]) begin
                                shadow[sent_addr[current][5:2]] = sent_wdata[current];
                                known[sent_addr[current][5:2]] = 1'b1;
                            end else if (expected_known) begin
                                clean_reads = clean_reads + 1;
                                if (reg_rdata !== expected) begin
                                    $display("ERROR %0t: read %0d of %h gave %h, expected %h", $time, current, sent_addr[current], reg_rdata, expected);
                                    errors = errors + 1;
                                end
                            end
                        end
                        if (waited & ~hit_core & ~hit_reg) begin
                            waited_clean = waited_clean + 1;
                        end
                        completed = completed + 1;
                        wait_cycles = {$random(seed)} % 3;
                        master_state <= M_HOLD;
                    end else if (timer > TIMEOUT_CYCLES) begin
                        $display("ERROR %0t: access %0d never acknowledged", $time, current);
                        errors = errors + 1;
                        $finish;
                    end
                end
                M_HOLD: begin
                    if (wait_cycles > 0) begin
                        wait_cycles = wait_cycles - 1;
                    end else begin
                        reg_req <= 1'b0;
                        timer = 0;
                        master_state <= M_DROP;
                    end
                end
                M_DROP: begin
                    timer = timer + 1;
                    if (~reg_ack) begin
                        wait_cycles = {$random(seed)} % 4;
                        master_state <= M_IDLE;
                    end else if (timer > TIMEOUT_CYCLES) begin
                        $display("ERROR %0t: acknowledge of access %0d never fell", $time, current);
                        errors = errors + 1;
                        $finish;
                    end
                end
                default: begin
                    master_state <= M_IDLE;
                end
            endcase
        end
    end

    // PORT PROTOCOL CHECKS
    reg        ack_before;
    reg        req_before;
    reg        seen_before;
    reg        rst_reg_before;
    reg [31:0] rdata_before;

    initial begin
        ack_before = 1'b0;
        req_before = 1'b0;
        seen_before = 1'b0;
        rst_reg_before = 1'b1;
    end

    always @(posedge clk_reg) begin
        if (reg_ack & ~ack_before & ~req_before & ~rst_reg_before) begin
            $display("ERROR %0t: reg_ack rose without a request", $time);
            errors = errors + 1;
        end
        if (~reg_ack & ack_before & req_before & ~seen_before & ~rst_reg_before) begin
            $display("ERROR %0t: reg_ack fell before reg_req", $time);
            errors = errors + 1;
        end
        if (reg_ack & seen_before) begin
            $display("ERROR %0t: reg_ack high while the core reset is seen", $time);
            errors = errors + 1;
        end
        if (reg_ack & ack_before & (reg_rdata !== rdata_before)) begin
            $display("ERROR %0t: reg_rdata changed while reg_ack was high", $time);
            errors = errors + 1;
        end
        ack_before <= reg_ack;
        req_before <= reg_req;
        seen_before <= core_reset_seen;
        rst_reg_before <= rst_reg;
        rdata_before <= reg_rdata;
    end

    // RESET LANDING COVERAGE
    // Port bins are the port state where the reset lands, with the request
    // state split by whether the core has taken the access (7 means taken).
    // Core phases: 0 idle, 1 acc_valid, 2 read data capture, 3 acknowledge high.
    // Index: kind (0 core, 1 port, 2 both) * 8 + state or phase.
    integer port_bins [0:23];
    integer core_bins [0:23];
    integer held_bins [0:2];
    integer reset_kind;
    integer bin;
    reg     rst_core_before;
    reg     seen_rise_before;
    reg     rst_reg_rise_before;

    function integer core_phase;
        input dummy;
        begin
            if (dut.acc_valid) begin
                core_phase = 1;
            end else if (dut.read_pending) begin
                core_phase = 2;
            end else if (dut.acknowledge_level) begin
                core_phase = 3;
            end else begin
                core_phase = 0;
            end
        end
    endfunction

    initial begin
        for (bin = 0; bin < 24; bin = bin + 1) begin
            port_bins[bin] = 0;
            core_bins[bin] = 0;
        end
        for (bin = 0; bin < 3; bin = bin + 1) begin
            held_bins[bin] = 0;
        end
        reset_kind = -1;
        rst_core_before = 1'b1;
        seen_rise_before = 1'b1;
        rst_reg_rise_before = 1'b1;
    end

    always @(posedge clk_core) begin
        if (rst_core & ~rst_core_before & reset_kind >= 0 & reset_kind != 1) begin
            core_bins[reset_kind * 8 + core_phase(0)] = core_bins[reset_kind * 8 + core_phase(0)] + 1;
            if (dut.port_state == 3'd1 && !performed[current]) begin
                held_bins[reset_kind] = held_bins[reset_kind] + 1;
            end
        end
        rst_core_before <= rst_core;
    end

    function integer port_bin;
        input dummy;
        begin
            if (dut.port_state == 3'd1 && performed[current]) begin
                port_bin = 7;
            end else begin
                port_bin = dut.port_state;
            end
        end
    endfunction

    always @(posedge clk_reg) begin
        if (core_reset_seen & ~seen_rise_before & reset_kind >= 0 & reset_kind != 1) begin
            port_bins[reset_kind * 8 + port_bin(0)] = port_bins[reset_kind * 8 + port_bin(0)] + 1;
        end
        if (rst_reg & ~rst_reg_rise_before & reset_kind >= 1) begin
            port_bins[reset_kind * 8 + port_bin(0)] = port_bins[reset_kind * 8 + port_bin(0)] + 1;
        end
        seen_rise_before <= core_reset_seen;
        rst_reg_rise_before <= rst_reg;
    end

    // RESET SCHEDULE
    integer delay;
    integer offset;
    integer resets [0:2];

    initial begin
        resets[0] = 0;
        resets[1] = 0;
        resets[2] = 0;
        #(CORE_RESET_PS + REG_RESET_PS);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        forever begin
            @(access_raised);
            if ({$random(seed)} % RESET_ONE_IN == 0) begin
                delay = {$random(seed)} % (12 * REG_PERIOD);
                reset_kind = {$random(seed)} % 3;
                offset = {$random(seed)} % (6 * REG_PERIOD);
                resets[reset_kind] = resets[reset_kind] + 1;

                // Half of the resets are aimed at the few core cycles around
                // the take, which a uniform delay rarely hits.
                if ({$random(seed)} % 2) begin
                    @(posedge dut.request_level);
                    delay = {$random(seed)} % (4 * CORE_PERIOD);
                end
                #(delay);
                case (reset_kind)
                    0: begin
                        rst_core_n = 1'b0;
                        #(CORE_RESET_PS);
                        rst_core_n = 1'b1;
                    end
                    1: begin
                        rst_reg_n = 1'b0;
                        #(REG_RESET_PS);
                        rst_reg_n = 1'b1;
                    end
                    default: begin
                        fork
                            begin
                                if (offset % 2) begin
                                    #(offset);
                                end
                                rst_core_n = 1'b0;
                                #(CORE_RESET_PS);
                                rst_core_n = 1'b1;
                            end
                            begin
                                if (offset % 2 == 0) begin
                                    #(offset);
                                end
                                rst_reg_n = 1'b0;
                                #(REG_RESET_PS);
                                rst_reg_n = 1'b1;
                            end
                        join
                    end
                endcase
                wait (!core_window && !reg_window);
            end
        end
    end

    // TRACE
    initial begin
        if ($test$plusargs("trace")) begin
            forever begin
                @(dut.port_state or dut.request_level or reg_ack or reg_req or dut.acknowledge_level or acc_valid
                  or rst_core or rst_reg or core_reset_seen or rst_core_n or rst_reg_n or dut.armed);
                #0;
                $display("%0t pins c%b r%b rst c%b r%b seen %b | req %b port %0d level %b ack %b | armed %b valid %b ack_level %b | current %0d",
                         $time, rst_core_n, rst_reg_n, rst_core, rst_reg, core_reset_seen, reg_req, dut.port_state,
                         dut.request_level, reg_ack, dut.armed, acc_valid, dut.acknowledge_level, current);
            end
        end
    end

    // END OF TEST
    integer missing;

    initial begin
        wait (completed >= ACCESSES);
        repeat (20) @(posedge clk_reg);
        $display("accesses %0d, performed %0d, clean reads %0d, cancelled reads %0d, abandoned %0d",
                 completed, performed_count, clean_reads, cancelled, abandoned);
        $display("resets: core %0d, port %0d, both %0d", resets[0], resets[1], resets[2]);
        $display("mean access time %0d ps", latency_sum / latency_count);
        $display("port state at landing (idle request taken acked release cancel cancel_ack wait_drop):");
        for (bin = 0; bin < 3; bin = bin + 1) begin
            $display("  %s %0d %0d %0d %0d %0d %0d %0d %0d", bin == 0 ? "core" : bin == 1 ? "port" : "both",
                     port_bins[8 * bin], port_bins[8 * bin + 1], port_bins[8 * bin + 7], port_bins[8 * bin + 2],
                     port_bins[8 * bin + 3], port_bins[8 * bin + 4], port_bins[8 * bin + 5], port_bins[8 * bin + 6]);
        end
        $display("core phase at core reset landing (idle access capture ack):");
        $display("  core %0d %0d %0d %0d", core_bins[0], core_bins[1], core_bins[2], core_bins[3]);
        $display("  both %0d %0d %0d %0d", core_bins[16], core_bins[17], core_bins[18], core_bins[19]);
        $display("request held across the core reset before being taken: core %0d, both %0d", held_bins[0], held_bins[2]);
        $display("request raised during a core reset and performed after it: %0d", waited_clean);
        missing = 0;
        if (REQUIRE_COVERAGE) begin
            for (bin = 0; bin < 8; bin = bin + 1) begin
                // The core takes a request within one port cycle, so a port
                // reset cannot land before the take at these clocks.
                if (bin < 4 || bin == 7) begin
                    if (port_bins[bin] == 0 || port_bins[16 + bin] == 0) begin
                        missing = missing + 1;
                    end
                    if (bin != 1 && port_bins[8 + bin] == 0) begin
                        missing = missing + 1;
                    end
                end
                if (bin < 4) begin
                    if (core_bins[bin] == 0 || core_bins[16 + bin] == 0) begin
                        missing = missing + 1;
                    end
                end
            end
            if (held_bins[0] == 0 || held_bins[2] == 0 || waited_clean == 0) begin
                missing = missing + 1;
            end
            if (missing > 0) begin
                $display("ERROR: %0d coverage bins empty", missing);
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("TEST PASSED");
        end else begin
            $display("TEST FAILED with %0d errors", errors);
        end
        $finish;
    end

endmodule
