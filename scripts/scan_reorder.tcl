source $::env(PROJECT_DIR)/scripts/scan_util.tcl

# SCAN ORDER BY CLOCK LEAF
# Once the tree is built, each chain keeps its flops but takes them leaf net
# by leaf net, so that most shift paths launch and capture on one clock net
# and need no hold buffer. The leaf groups follow one another in the order of
# their mean position on the chain stitched after global placement, which keeps
# its route and its ends.
set block [ord::get_db_block]
set ::scan_window 48

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_figures {order} {
    set wire 0
    set crossings 0
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            lassign [flop_centre $previous] x0 y0
            lassign [flop_centre $inst] x1 y1
            incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr crossings }
        }
        set previous $inst
    }
    return [list $wire $crossings]
}

set old_nets {}
set totals [dict create wire_before 0 wire_after 0 crossings_before 0 crossings_after 0]
for {set k 0} {[$block findInst scan_input_$k] ne "NULL"} {incr k} {
    set input_net [[[$block findInst scan_input_$k] findITerm Y] getNet]
    set output_buffer [$block findInst scan_output_$k]

    # Walk the chain as stitched
    set order {}
    set net $input_net
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            utl::error FLW 930 "Scan chain $k forks or breaks before reordering"
        }
        set inst [lindex $next 0]
        if {$inst eq $output_buffer} break
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }

    # Merge by leaf net
    # Walking the old order, each flop pulls in the later flops of its own
    # leaf that lie within the next $scan_window places, so no flop moves far.
    set leaves [dict create]
    foreach inst $order { dict set leaves [[[$inst findITerm CLK] getNet] getName] 1 }
    set count [llength $order]
    set taken [lrepeat $count 0]
    set reordered {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $taken $i]} continue
        set inst [lindex $order $i]
        set leaf [[$inst findITerm CLK] getNet]
        lappend reordered $inst
        lset taken $i 1
        set last [expr {min($count - 1, $i + $::scan_window)}]
        for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
            if {[lindex $taken $j]} continue
            set other [lindex $order $j]
            if {[[$other findITerm CLK] getNet] eq $leaf} {
                lappend reordered $other
                lset taken $j 1
            }
        }
    }

    # Chain ends on the free tree
    # The first and last flops are port registers, whose clock must lie near
    # the mean arrival. A gated branch can be 60 ps late, so each end takes
    # the free-tree flop nearest to it in the chain's order.
    foreach end {first last} {
        set places [lsearch -all $reordered *]
        if {$end eq "last"} { set places [lreverse $places] }
        foreach place $places {
            if {[clock_gate_of [lindex $reordered $place]] eq ""} {
                set flop [lindex $reordered $place]
                set reordered [lreplace $reordered $place $place]
                if {$end eq "first"} {
                    set reordered [linsert $reordered 0 $flop]
                } else {
                    lappend reordered $flop
                }
                break
            }
        }
    }

    # Stitch again
    set chain_net $input_net
    foreach inst $reordered {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $chain_net
        set chain_net [[$inst findITerm QN] getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $chain_net
        }
    }
    set output_input [$output_buffer findITerm A]
    lappend old_nets [$output_input getNet]
    $output_input disconnect
    $output_input connect $chain_net

    lassign [chain_figures $order] wire_before crossings_before
    lassign [chain_figures $reordered] wire_after crossings_after
    dict incr totals wire_before $wire_before
    dict incr totals wire_after $wire_after
    dict incr totals crossings_before $crossings_before
    dict incr totals crossings_after $crossings_after
    puts [format "SCAN_REORDER chain=%d flops=%d leaves=%d leaf_changes=%d->%d wire_um=%.0f->%.0f" \
        $k [llength $order] [dict size $leaves] $crossings_before $crossings_after \
        [dbu_to_um $wire_before] [dbu_to_um $wire_after]]
}

# Buffers and nets that only carried the old order
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net getBTerms] ne ""} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads} continue
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        if {$upstream ne "NULL"} { lappend pending $upstream }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "SCAN_REORDER removed $removed buffers left without loads"
puts [format "SCAN_REORDER total leaf_changes=%d->%d wire_um=%.0f->%.0f" \
    [dict get $totals crossings_before] [dict get $totals crossings_after] \
    [dbu_to_um [dict get $totals wire_before]] [dbu_to_um [dict get $totals wire_after]]]
