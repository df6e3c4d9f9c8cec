// Testbench for an SRAM wrapper and its behavioural macro model.
`timescale 1ps/1ps
module tb_rrt_sram;

    parameter integer ADDR_BITS = 8;
    parameter integer DATA_BITS = 128;
    parameter integer CYCLES = 50000;

    localparam integer WORDS = 1 << ADDR_BITS;
    localparam integer PERIOD = 938;

    integer seed;
    integer errors;

    reg clk;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        errors = 0;
        clk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk = ~clk;
        end
    end

    // DUT
    reg                  ce;
    reg                  we;
    reg  [ADDR_BITS-1:0] addr;
    reg  [DATA_BITS-1:0] wdata;
    wire [DATA_BITS-1:0] rdata;

    generate
        if (DATA_BITS == 128) begin : g_256x128
            rrt_sram_256x128 dut (
                .clk   (clk),
                .ce    (ce),
                .we    (we),
                .addr  (addr),
                .wdata (wdata),
                .rdata (rdata)
            );
        end else if (ADDR_BITS == 8) begin : g_256x64
            rrt_sram_256x64 dut (
                .clk   (clk),
                .ce    (ce),
                .we    (we),
                .addr  (addr),
                .wdata (wdata),
                .rdata (rdata)
            );
        end else begin : g_128x64
            rrt_sram_128x64 dut (
                .clk   (clk),
                .ce    (ce),
                .we    (we),
                .addr  (addr),
                .wdata (wdata),
                .rdata (rdata)
            );
        end
    endgenerate

    // REFERENCE
    reg [DATA_BITS-1:0] words [0:WORDS-1];
    reg                 written [0:WORDS-1];
    reg [DATA_BITS-1:0] expected;
    reg                 expect_known;
    reg                 expect_x;
    integer             index;
    integer             cycle;
    integer             reads_checked;
    integer             x_checked;
    integer             overwrites;

    function [DATA_BITS-1:0] random_word;
        input dummy;
        integer part;
        begin
            for (part = 0; part < DATA_BITS / 32; part = part + 1) begin
                random_word[32 * part +: 32] = $random(seed);
            end
        end
    endfunction

    initial begin
        reads_checked = 0;
        x_checked = 0;
        overwrites = 0;
        expect_known = 1'b0;
        expect_x = 1'b0;
        for (index = 0; index < WORDS; index = index + 1) begin
            written[index] = 1'b0;
        end
        ce = 1'b0;
        we = 1'b0;
        addr = 0;
        wdata = 0;
        @(posedge clk);
        #2;

        // every word written with all ones, then with a random pattern, so a
        // model that ORs the new word in keeps stray ones
        for (index = 0; index < WORDS; index = index + 1) begin
            ce = 1'b1;
            we = 1'b1;
            addr = index;
            wdata = {DATA_BITS{1'b1}};
            @(posedge clk);
            #2;
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            ce = ({$random(seed)} % 8 != 0);
            we = $random(seed);
            addr = $random(seed);
            if (cycle < WORDS) begin
                ce = 1'b1;
                we = 1'b1;
                addr = cycle;
            end
            wdata = random_word(0);
            @(posedge clk);

            // the word read at this edge is the one held before the write
            if (ce) begin
                expect_x = 1'b0;
                expect_known = (cycle >= WORDS) && written[addr];
                expected = words[addr];
                if (we) begin
                    if (written[addr]) begin
                        overwrites = overwrites + 1;
                    end
                    words[addr] = wdata;
                    written[addr] = 1'b1;
                end
            end else begin
                expect_x = 1'b1;
                expect_known = 1'b0;
            end
            #2;
            if (expect_known) begin
                reads_checked = reads_checked + 1;
                if (rdata !== expected) begin
                    $display("ERROR %0t: read of %h gave %h, expected %h", $time, addr, rdata, expected);
                    errors = errors + 1;
                end
            end
            if (expect_x) begin
                x_checked = x_checked + 1;
                if (rdata !== {DATA_BITS{1'bx}}) begin
                    $display("ERROR %0t: read data %h after a cycle with ce low, expected all X", $time, rdata);
                    errors = errors + 1;
                end
            end
        end

        $display("%0dx%0d: reads checked %0d, X checks %0d, overwrites %0d", WORDS, DATA_BITS, reads_checked, x_checked, overwrites);
        if (reads_checked < 1000 || x_checked < 100 || overwrites < 1000) begin
            $display("ERROR: too few cases exercised");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("TEST PASSED");
        end else begin
            $display("TEST FAILED with %0d errors", errors);
        end
        $finish;
    end

endmodule
