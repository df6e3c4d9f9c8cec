# CLOCKS
create_clock -name clk_core -period 938 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# MODE
# The flow sets CARDINAL_SCAN_FREE and leaves both scan controls free, so that
# repair also sees the shift and bypass paths. Sign-off holds them here.
if {![info exists ::env(CARDINAL_SCAN_FREE)]} {
    # Functional operation: no shift.
    set_case_analysis 0 [get_ports scan_enable]
    # Functional operation: resets come through their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
}

source flow/cardinal_rrt_common.sdc

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set task_in [get_ports {task_valid task_data[*] obs_valid obs_data[*]}]
set_input_delay {*}$core -max 420 $task_in
set_input_delay {*}$core -min 0 $task_in
set task_out [get_ports {task_ready obs_ready}]
set_output_delay {*}$core -max 420 $task_out
set_output_delay {*}$core -min 0 $task_out

set_input_delay {*}$core -max 515 [get_ports path_ready]
set_input_delay {*}$core -min 0 [get_ports path_ready]
set path_out [get_ports {path_valid path_data[*]}]
set_output_delay {*}$core -max 515 $path_out
set_output_delay {*}$core -min 0 $path_out

set_output_delay {*}$core -max 470 [get_ports done_irq]
set_output_delay {*}$core -min 0 [get_ports done_irq]

set_input_delay {*}$core 0 [get_ports {scan_enable scan_mode}]

# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg. The chain ports carry
# no data in functional operation, so they get a nominal 1 ps outside the block,
# enough to keep their paths timed.
set chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 1 $chain_in
set_input_delay {*}$core -min 0 $chain_in
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 1 $chain_out
set_output_delay {*}$core -min 0 $chain_out

# REGISTER PORT
set port [at_mean_arrival clk_reg]
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port -max 1800 $reg_in
set_input_delay {*}$port -min 0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -max 1800 $reg_out
set_output_delay {*}$port -min 0 $reg_out

# Chain 7
set_input_delay {*}$port -max 1 [get_ports {scan_in[7]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$port -max 1 [get_ports {scan_out[7]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[7]}]

# RESETS
# These input delays only give the timer a start at the clock edge, and the
# bounds below replace them. They take no reference pin, because
# -ignore_clock_latency still counts a reference pin's arrival, which would
# take the mean tree latency (about 420 ps at SS) out of the reset's bound.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# Both resets are asynchronous at the pins and enter through two-stage
# synchronizers, so each gets a bounded delay of one core period and no hold check.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 938 -ignore_clock_latency -from $resets
# A synchronizer takes each reset, so there is no hold requirement.
set_false_path -hold -from $resets

# FLOW VIEW
if {[info exists ::env(CARDINAL_SCAN_FREE)]} {
    # The scan controls switch only in test, so the flow holds their fan-out to
    # the shift budget (5.0 ns period, 2.0 ns outside) rather than to clk_core.
    set_max_delay 2900 -ignore_clock_latency -from [get_ports {scan_enable scan_mode}]
}
