// Testbench for the synchronizers and the clock gate.
`timescale 1ps/1ps
module tb_rrt_sync;

    localparam integer PERIOD = 1000;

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

    // DUTS
    reg  [2:0] d;
    wire [2:0] q;
    reg        rst_n;
    reg        scan_mode;
    wire       rst;
    reg        enable;
    reg        scan_enable;
    wire       gclk;

    rrt_sync #(
        .WIDTH (3)
    ) u_sync (
        .clk (clk),
        .d   (d),
        .q   (q)
    );

    rrt_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst       (rst)
    );

    rrt_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .scan_enable (scan_enable),
        .gclk        (gclk)
    );

    // SYNCHRONIZER LATENCY
    // Inputs change mid-cycle, so each one is seen at the next edge and shows
    // at q after the second.
    reg [2:0] d_history [0:2];
    reg       rst_n_history [0:2];
    integer   edges;

    always @(posedge clk) begin
        d_history[2] <= d_history[1];
        d_history[1] <= d_history[0];
        d_history[0] <= d;
        rst_n_history[2] <= rst_n_history[1];
        rst_n_history[1] <= rst_n_history[0];
        rst_n_history[0] <= rst_n;
    end

    always @(negedge clk) begin
        if (edges > 3) begin
            if (q !== d_history[1]) begin
                $display("ERROR %0t: sync output %b, expected %b", $time, q, d_history[1]);
                errors = errors + 1;
            end
            if (!scan_mode && rst !== ~rst_n_history[1]) begin
                $display("ERROR %0t: reset %b, expected %b", $time, rst, ~rst_n_history[1]);
                errors = errors + 1;
            end
        end
    end

    always @(rst_n or scan_mode) begin
        #1;
        if (scan_mode && rst !== ~rst_n) begin
            $display("ERROR %0t: scan-mode reset %b does not follow the pin", $time, rst);
            errors = errors + 1;
        end
    end

    // CLOCK GATE
    // A gated pulse is due in every cycle whose rising edge saw enable or
    // scan_enable high, and it must be a whole clock pulse.
    integer pulses;
    integer pulses_expected;
    reg     pulse_due;
    time    gclk_rise;

    always @(posedge clk) begin
        pulse_due = enable | scan_enable;
        if (pulse_due) begin
            pulses_expected = pulses_expected + 1;
        end
    end

    always @(posedge gclk) begin
        pulses = pulses + 1;
        gclk_rise = $time;
        if (!pulse_due || !clk) begin
            $display("ERROR %0t: unexpected gated clock pulse", $time);
            errors = errors + 1;
        end
    end

    always @(negedge gclk) begin
        if ($time - gclk_rise != PERIOD / 2 || clk) begin
            $display("ERROR %0t: gated clock pulse of %0d ps", $time, $time - gclk_rise);
            errors = errors + 1;
        end
    end

    // STIMULUS
    integer cycle;

    initial begin
        edges = 0;
        pulses = 0;
        pulses_expected = 0;
        d = 3'd0;
        rst_n = 1'b0;
        scan_mode = 1'b0;
        enable = 1'b0;
        scan_enable = 1'b0;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(posedge clk);
            edges = edges + 1;

            // enable moves while clk is high, where the latch must hold it
            #({$random(seed)} % 450 + 20);
            enable = ({$random(seed)} % 3 == 0);
            scan_enable = ({$random(seed)} % 10 == 0);
            #(520 - 20);
            d = $random(seed);
            if ({$random(seed)} % 4 == 0) begin
                rst_n = ~rst_n;
            end
            if (cycle % 1000 == 999) begin
                scan_mode = ~scan_mode;
            end
        end
        #(PERIOD);
        $display("gated pulses %0d of %0d expected", pulses, pulses_expected);
        if (pulses != pulses_expected) begin
            $display("ERROR: gated pulse count differs");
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
