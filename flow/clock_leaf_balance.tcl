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

# Register clock pins, and the tree builder's dummy loads beside them
proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} { return 1 }
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_flop [$inst getMaster]]}]
}

# Units by name: {input_iterm output_net}. A unit is a clock buffer or gate
# whose net drives registers only.
proc clock_units {} {
    set block [ord::get_db_block]
    set units [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lassign {CLK GCLK} input_name output_name
        } elseif {[regexp {^BUF} $master] && ![string match *_clock_buffer [$inst getName]]} {
            lassign {A Y} input_name output_name
        } else {
            continue
        }
        set output [[$inst findITerm $output_name] getNet]
        if {$output eq "NULL"} continue
        set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] == 0} continue
        set leaf 1
        foreach iterm $sinks {
            if {![is_register_clock $iterm]} { set leaf 0 }
        }
        if {$leaf} {
            dict set units [$inst getName] [list [$inst findITerm $input_name] $output]
        }
    }
    return $units
}

# Mean SS arrival of each unit's registers, and the mean of all registers.
proc unit_means {units_name} {
    upvar $units_name units
    set block [ord::get_db_block]
    set arrivals [dict create]
    set all {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies] clk_core] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $scenes slow] || [[$inst getMaster] isBlock]} continue
        set arrival [expr {[dict get $scenes slow] * 1e12}]
        lappend all $arrival
        set unit ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set unit [[$iterm getInst] getName] }
        }
        if {![dict exists $units $unit]} {
            set unit [$inst getName]
            dict set units $unit [list [$inst findITerm CLK] ""]
        }
        dict lappend arrivals $unit $arrival
    }
    set means [dict create]
    dict for {unit list} $arrivals {
        dict set means $unit [mean_of $list]
    }
    set sorted [lsort -real $all]
    return [list [mean_of $all] [lindex $sorted 0] [lindex $sorted end] $means]
}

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
