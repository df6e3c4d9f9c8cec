# CLOCKS
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# MODE
# Scan shift: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_enable]
# Test mode: the reset synchronizers are bypassed, so scan drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]

source flow/cardinal_rrt_common.sdc

# PORTS
# Chain 7 and the register port belong to clk_reg, everything else to clk_core.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set port [at_mean_arrival clk_reg]

set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set core_in [get_ports {task_valid task_data[*] obs_valid obs_data[*] path_ready scan_enable scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set reg_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set core_out [get_ports {task_ready obs_ready path_valid path_data[*] done_irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$port -max 2000 $reg_in
set_input_delay {*}$port -min 0 $reg_in
set_output_delay {*}$port -max 2000 $reg_out
set_output_delay {*}$port -min 0 $reg_out

# RESETS
# These input delays only give the timer a start at the clock edge, and the
# bounds below replace them. They take no reference pin, because
# -ignore_clock_latency still counts a reference pin's arrival, which would
# take the mean tree latency (about 420 ps at SS) out of the reset's bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# The tester holds both resets still while it shifts, and with the synchronizers
# bypassed they reach both domains, so each keeps the functional bound of one
# core period instead of a port budget.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 938 -ignore_clock_latency -from $resets
# No hold requirement on a reset that is held still during shift.
set_false_path -hold -from $resets
