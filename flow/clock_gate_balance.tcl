# CLOCK GATE BALANCE
# The tree builder balances the registers behind the clock gates against the
# free registers only by levels. Each gate's clock input moves to the buffer
# net of the free tree whose arrival at SS, plus the gate's own subtree, lies
# closest to the free registers' mean arrival. A move changes the load of the
# net that it joins, so each gate keeps the net on which it was measured
# closest to the mean over three passes.
proc gate_offsets {} {
    estimate_parasitics -placement
    lassign [gate_arrivals] free gated
    set free_mean [mean_of $free]
    set offsets [dict create]
    dict for {gate arrivals} $gated {
        dict set offsets $gate [expr {[mean_of $arrivals] - $free_mean}]
    }
    return [list $free_mean $offsets]
}

proc report_gate_offsets {label free_mean offsets} {
    set sorted [lsort -real [dict values $offsets]]
    set worst 0.0
    foreach value $sorted { set worst [expr {max($worst, abs($value))}] }
    puts [format "GATE_BALANCE %s free_mean_ss_ps=%.1f gates=%d gated_offset_ps min=%.1f max=%.1f worst=%.1f" \
        $label $free_mean [dict size $offsets] [lindex $sorted 0] [lindex $sorted end] $worst]
}

set clock_root [[[$block findBTerm clk_core] getNet] getName]
set gate_tolerance_ps 5.0
set best_net [dict create]
foreach pass {1 2 3} {
    lassign [gate_offsets] free_mean offsets
    report_gate_offsets "pass $pass" $free_mean $offsets
    set moved 0
    dict for {gate offset} $offsets {
        set input [[$block findInst $gate] findITerm CLK]
        set net [$input getNet]
        if {![dict exists $best_net $gate] || abs($offset) < abs([lindex [dict get $best_net $gate] 1])} {
            dict set best_net $gate [list $net $offset]
        }
        if {abs($offset) < $gate_tolerance_ps || $pass == 3} continue
        set subtree [expr {$free_mean + $offset - [latency_ps $gate/CLK slow]}]
        set target [expr {$free_mean - $subtree}]
        set found [best_tree_net $clock_root [$input getBBox] $target slow 0.15]
        if {$found eq ""} {
            utl::error FLW 921 "No clock buffer net found for $gate"
        }
        if {[lindex $found 0] ne $net} {
            $input disconnect
            $input connect [lindex $found 0]
            incr moved
        }
    }
    puts "GATE_BALANCE pass $pass moved $moved gates"
}

# Best net of each gate
dict for {gate entry} $best_net {
    set input [[$block findInst $gate] findITerm CLK]
    if {[$input getNet] ne [lindex $entry 0]} {
        $input disconnect
        $input connect [lindex $entry 0]
    }
}
lassign [gate_offsets] free_mean offsets
report_gate_offsets result $free_mean $offsets

# LATE GATES
# The search above weighs distance, so a gate can keep a nearby net that is
# still late, and the leaf balance later only delays early branches. A gate
# whose registers arrive more than the tolerance after the free mean moves up
# the tree: its clock input goes onto the input net of the buffer that drives
# it, one level nearer the root. A move is kept only if it brings that gate's
# registers nearer the free mean. Only with CLOCK_LATE_REPAIR set.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
if {$::env(CLOCK_LATE_REPAIR)} {
    foreach pass {1 2} {
        set climbed [dict create]
        dict for {gate offset} $offsets {
            if {$offset <= $gate_tolerance_ps} continue
            set input [[$block findInst $gate] findITerm CLK]
            set net [$input getNet]
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            set parent [[$driver findITerm A] getNet]
            if {$parent eq "NULL"} continue
            $input disconnect
            $input connect $parent
            dict set climbed $gate [list $net $offset]
        }
        lassign [gate_offsets] free_mean offsets
        set kept 0
        dict for {gate entry} $climbed {
            lassign $entry net before
            if {abs([dict get $offsets $gate]) < abs($before)} {
                incr kept
                continue
            }
            set input [[$block findInst $gate] findITerm CLK]
            $input disconnect
            $input connect $net
        }
        puts "GATE_BALANCE late gates pass $pass moved [dict size $climbed] kept $kept"
        lassign [gate_offsets] free_mean offsets
        report_gate_offsets "late pass $pass" $free_mean $offsets
    }
}

remove_unloaded_clock_buffers
