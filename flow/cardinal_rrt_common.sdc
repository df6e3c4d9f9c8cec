# DRIVERS AND LOADS
# The timing views leave the ports undriven: write_timing_model would fold the
# clock port's driver into every arc, and the top times its own drivers.
if {![info exists ::env(CARDINAL_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# CLOCK CROSSINGS
# clk_reg and clk_core are asynchronous. The register-port handshake crosses as
# two levels through two-flop synchronizers and holds address and data stable
# meanwhile, so every crossing is bounded to one core period.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold means nothing between asynchronous clocks, and the synchronizers absorb early data.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge level and read data back to the port side, bounded as above.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check back across the asynchronous boundary either.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
