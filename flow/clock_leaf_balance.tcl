# CLOCK LEAF BALANCE
# After the gate balance the registers still spread over about 50 ps at SS,
# mostly from leaves that arrive early. Each leaf of the tree, a buffer or
# gate whose net drives registers only, is measured by the mean SS arrival of
# its registers against the mean of all registers before the first pass, and
# an early leaf gets a delay buffer in front of its input. A delay moves no
# other leaf, so the passes converge. A register on a net that also drives
# tree cells is a leaf of its own.
set leaf_tolerance_ps 6.0
set leaf_delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set units [clock_units]
set delays 0
foreach pass {1 2 3 4} {
    estimate_parasitics -placement
    lassign [unit_means units] mean low high means
    if {$pass == 1} { set target $mean }
    set early {}
    set late {}
    dict for {unit value} $means {
        if {$value < $target - $leaf_tolerance_ps} { lappend early $unit }
        if {$value > $target + $leaf_tolerance_ps} { lappend late $unit }
    }
    puts [format "LEAF_BALANCE pass %d units=%d target_ss_ps=%.1f register_mean_ss_ps=%.1f min=%.1f max=%.1f skew=%.1f early=%d late=%d" \
        $pass [dict size $means] $target $mean $low $high [expr {$high - $low}] [llength $early] [llength $late]]
    if {$pass == 4} break

    # Early units
    foreach unit $early {
        set input [lindex [dict get $units $unit] 0]
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $leaf_delay_cell clock_delay_$delays]
        set delay_net [odb::dbNet_create $block clock_delay_${delays}_net]
        $delay_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delay_net
        $input disconnect
        $input connect $delay_net
        set box [$input getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr delays
    }

    detailed_placement
    global_connect
    puts "LEAF_BALANCE pass $pass delayed [llength $early] units"
}
puts "LEAF_BALANCE result delay_buffers=$delays"
remove_unloaded_clock_buffers
