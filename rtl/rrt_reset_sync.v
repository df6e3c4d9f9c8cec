// Reset synchronizer with a scan-mode bypass.
module rrt_reset_sync (
    input  wire clk,
    input  wire rst_n,      // asynchronous pin
    input  wire scan_mode,
    output wire rst         // active high, synchronous to clk
);

    wire rst_n_synced;

    rrt_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_synced)
    );

    // In scan mode the pin drives the reset directly, so the tester controls it.
    assign rst = scan_mode ? ~rst_n : ~rst_n_synced;

endmodule
