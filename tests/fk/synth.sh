#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LANES=${1:-2}
BUILD=${BUILD:-$ROOT/build/fk}/synth_lanes$LANES
PLATFORM=$FLOW_HOME/platforms/asap7
LIB=$BUILD/lib
mkdir -p "$LIB"

# LIBRARIES
# Slow corner, RVT. ABC reads plain liberty, so the compressed ones are unpacked here.
for group in AO OA SIMPLE INVBUF; do
    zcat "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > "$LIB/$group.lib"
done
SEQ=$PLATFORM/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LIBERTY="-liberty $LIB/SIMPLE.lib -liberty $LIB/AO.lib -liberty $LIB/OA.lib -liberty $LIB/INVBUF.lib"

# SYNTHESIS
cat > "$BUILD/synth.ys" <<EOF
read_verilog -defer $ROOT/rtl/rrt_fk.v $ROOT/rtl/rrt_fk_schedule.v $ROOT/rtl/rrt_cordic.v $ROOT/rtl/rrt_mac.v
chparam -set LANES $LANES rrt_fk
hierarchy -top rrt_fk
design -save elaborated
synth -top rrt_fk
tee -o $BUILD/generic.txt stat
design -load elaborated
synth -top rrt_fk -flatten -booth -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $SEQ -dont_use *SDF* -dont_use *x1p*
abc -D 938 -script $FLOW_HOME/scripts/abc_speed.script $LIBERTY -dont_use *x1p* -dont_use *xp* -dont_use *SDF* -dont_use *ICG*
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
tee -o $BUILD/asap7.txt stat $LIBERTY -liberty $SEQ
write_verilog -noattr -noexpr $BUILD/rrt_fk.v
EOF
yosys -q -l "$BUILD/synth.log" "$BUILD/synth.ys" > /dev/null
sed -i 's/wire signed /wire /; s/reg signed /reg /' "$BUILD/rrt_fk.v"

# PLACEMENT AND TIMING
# Inputs and outputs are taken as launched and captured by flops at the
# boundary, so only paths inside the unit are judged.
cat > "$BUILD/timing.tcl" <<EOF
foreach lib {SIMPLE AO OA INVBUF} { read_liberty $LIB/\$lib.lib }
read_liberty $SEQ
read_lef $PLATFORM/lef/asap7_tech_1x_201209.lef
read_lef $PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $BUILD/rrt_fk.v
link_design rrt_fk
create_clock -name clk -period 938 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \$inputs
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $PLATFORM/openRoad/make_tracks.tcl
source $PLATFORM/setRC.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
report_wns
report_tns
report_design_area

proc flop_net {pin} {
    set inst [lindex [split [get_full_name \$pin] /] 0]
    set q [get_pins -quiet \$inst/Q]
    if {\$q == ""} { return [get_full_name \$pin] }
    return [get_full_name [get_nets -of_objects \$q]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    puts [format "%8.1f  %-40s -> %s" [get_property \$path slack] \\
        [flop_net [get_property \$path startpoint]] [flop_net [get_property \$path endpoint]]]
}
EOF
openroad -threads 2 -no_init -exit "$BUILD/timing.tcl" > "$BUILD/timing.log" 2>&1

awk '/design hierarchy/ { found = 1 } found && / rrt_| .paramod/' "$BUILD/generic.txt" | head -4
grep "cells$\|Chip area" "$BUILD/asap7.txt"
grep -E "^wns|^tns|^Design area|^ +-?[0-9]+\.[0-9]  " "$BUILD/timing.log"
