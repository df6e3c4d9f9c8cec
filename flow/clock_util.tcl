# CLOCK ARRIVALS
proc latency_ps {pin_name scene} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    dict for {clock scenes} [::clock_arrival::at_vertex $vertex rise] {
        if {[dict exists $scenes $scene]} { return [expr {[dict get $scenes $scene] * 1e12}] }
    }
    return ""
}

proc mean_register_latency_ps {clock scene} {
    set total 0.0
    set count 0
    dict for {pin scenes} [dict get [::clock_arrival::latencies] $clock] {
        if {![dict exists $scenes $scene]} continue
        set total [expr {$total + [dict get $scenes $scene]}]
        incr count
    }
    return [expr {$total / max(1, $count) * 1e12}]
}

# TREE NETS
# The buffer net of the free tree below root_name whose arrival in the scene,
# plus an estimate of the wire to the pin, lies closest to the target,
# preferring nearby drivers (distance_weight ps per um). Gated branches, SRAM
# branch buffers and their delays, and the late leaves' own drivers never
# qualify.
proc best_tree_net {root_name pin_box target {scene fast} {wire_ps_per_um 0.0} {distance_weight 0.3}} {
    set block [ord::get_db_block]
    set best ""
    set best_score 1e9
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            if {[string match *_clock_buffer [$driver getName]] || [string match clock_redrive_* [$driver getName]] || [string match sram_clock_delay_* [$driver getName]]} continue
            set next [[$driver findITerm Y] getNet]
            if {$next eq "NULL"} continue
            lappend pending $next
            set arrival [latency_ps [$driver getName]/Y $scene]
            if {$arrival eq ""} continue
            lassign [$driver getLocation] x y
            set distance [dbu_to_um [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
            set score [expr {abs($arrival + $wire_ps_per_um * $distance - $target) + $distance_weight * $distance}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $next $arrival $distance]
            }
        }
    }
    return $best
}

# CLOCK GATES
proc clock_gate_of {inst {pin CLK}} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc gate_arrivals {} {
    set free {}
    set gated [dict create]
    dict for {pin scenes} [dict get [::clock_arrival::latencies] clk_core] {
        if {![dict exists $scenes slow]} continue
        set arrival [expr {[dict get $scenes slow] * 1e12}]
        set gate [clock_gate_of [sta::sta_to_db_inst [$pin instance]]]
        if {$gate eq ""} {
            lappend free $arrival
        } else {
            dict lappend gated [$gate getName] $arrival
        }
    }
    return [list $free $gated]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}


# Tree buffers left without loads after a move, and the buffers above them
proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
    }
    puts "CLOCK_TREE removed $removed clock buffers left without loads"
}

# CLOCK UNITS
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
