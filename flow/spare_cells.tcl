# SPARE CELL GROUPS
# Groups of unused cells for later metal-only changes, placed after global
# placement and fixed before detailed placement, so that legalization moves
# the logic around them. Each group is one row of cells. Every input is tied
# through the group's tie-low cell and every output is left open, so a group
# draws leakage only. The kit has no 2:1 mux cell: the group's AO22 with one
# of its inverters on the select serves as one.
# The flow sources this file inside a procedure, so the tables that the
# procedures below share are global.
global spare_kinds spare_masters spare_width spare_reach spare_forbidden spare_clear spare_core spare_rows \
    spare_taken spare_groups spare_bins spare_bin
set block [ord::get_db_block]
set db [ord::get_db]

set spare_kinds {
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    inv_0 INVx1 inv_1 INVx1 inv_2 INVx2 buf_0 BUFx2 buf_1 BUFx4
    ao21_0 AO21x1 oa21_0 OA21x2 ao22_0 AO22x1
    flop_0 SDFHx1 flop_1 SDFHx1 tie_hi TIEHIx1 tie_lo TIELOx1
}
set spare_flavour _ASAP7_75t_L

set spare_width 0
foreach {kind cell} $spare_kinds {
    set master [$db findMaster $cell$spare_flavour]
    if {$master eq "NULL"} { utl::error FLW 960 "Spare cell $cell$spare_flavour is not in the libraries" }
    dict set spare_masters $kind $master
    incr spare_width [$master getWidth]
}

set pitch [um_to_dbu $::env(SPARE_PITCH_UM)]
set spare_reach [um_to_dbu $::env(SPARE_REACH_UM)]
set clearance [um_to_dbu $::env(SPARE_CLEARANCE_UM)]
set spare_core [$block getCoreArea]

# FORBIDDEN GROUND
# Macros and their channels, the keep-out, and the pin rows along the core
# edge, each widened by the clearance. Rows were already cut at the macros
# and the keep-out, so this keeps groups clear of the channels' mouths as
# well. A cell that no group can then reach is served by a group with a
# clearance of 3 um.
set spare_forbidden {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend spare_forbidden [keepout_box]
set spare_clear $clearance

# Fixed cells (taps) by row, as taken intervals
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc box_free {x0 y0 x1 y1} {
    set c $::spare_clear
    if {$x0 < [$::spare_core xMin] + $c || $x1 > [$::spare_core xMax] - $c || $y0 < [$::spare_core yMin] + $c || $y1 > [$::spare_core yMax] - $c} {
        return 0
    }
    foreach box $::spare_forbidden {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $c && $x1 > $bx0 - $c && $y0 < $by1 + $c && $y1 > $by0 - $c} { return 0 }
    }
    if {[dict exists $::spare_taken $y0]} {
        foreach span [dict get $::spare_taken $y0] {
            lassign $span sx0 sx1
            if {$x0 < $sx1 && $x1 > $sx0} { return 0 }
        }
    }
    return 1
}

# The free row slot nearest a point, searched outward up to the reach, in
# the nearest rows first
proc find_slot {x y} {
    set near {}
    foreach entry $::spare_rows {
        set dy [expr {abs([lindex $entry 2] - $y)}]
        if {$dy <= $::spare_reach} { lappend near [list $dy {*}$entry] }
    }
    set best ""
    set best_distance 1e18
    foreach entry [lsort -integer -index 0 $near] {
        lassign $entry dy row rx0 ry0 rx1 ry1
        if {$dy >= $best_distance} break
        set site [$row getSpacing]
        set start [expr {$rx0 + (($x - $::spare_width / 2 - $rx0) / $site) * $site}]
        for {set step 0} {$step * $site <= $::spare_reach} {incr step 10} {
            if {hypot($step * $site, $dy) >= $best_distance} break
            foreach sx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$sx < $rx0 || $sx + $::spare_width > $rx1} continue
                set distance [expr {hypot($sx + $::spare_width / 2 - $x, $dy)}]
                if {$distance >= $best_distance} continue
                if {[box_free $sx $ry0 [expr {$sx + $::spare_width}] $ry1]} {
                    set best [list $row $sx $ry0 $ry1]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# GROUP CREATION
set spare_groups {}
# A group whose slot lies within min_gap of another group's centre is left
# out, so that groups aimed at one narrow unit do not stack.
proc add_group {x y why {min_gap 0}} {
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    set slot [find_slot $x $y]
    if {$slot eq ""} {
        puts [format "SPARE no slot near (%.1f, %.1f) for %s" [dbu_to_um $x] [dbu_to_um $y] $why]
        return 0
    }
    lassign $slot row sx y0 y1
    set cx [expr {$sx + $::spare_width / 2}]
    foreach group $::spare_groups {
        if {hypot([lindex $group 1] - $cx, [lindex $group 2] - $y0) < $min_gap} { return 0 }
    }
    set block [ord::get_db_block]
    set group [format g%03d [llength $::spare_groups]]
    # The tie net has a name of its own: a net named like its tie cell
    # makes the written netlist declare one name twice.
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    set cursor $sx
    set cells {}
    foreach {kind cell} $::spare_kinds {
        set master [dict get $::spare_masters $kind]
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $y0
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        lappend cells $inst
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
    }
    [[$block findInst spare_${group}_tie_lo] findITerm L] connect $tie_net
    dict lappend ::spare_taken $y0 [list $sx $cursor]
    lappend ::spare_groups [list $group [expr {($sx + $cursor) / 2}] [expr {($y0 + $y1) / 2}] $why]
    puts [format "SPARE %s at (%.2f, %.2f) for %s" $group [dbu_to_um $sx] [dbu_to_um $y0] $why]
    return 1
}

# CELL MAP
# Standard cells binned at 1 um, from the global placement.
set spare_bin [um_to_dbu 1.0]
set spare_bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    dict set spare_bins [expr {([$box xMin] + [$box xMax]) / 2 / $spare_bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $spare_bin}] 1
}

proc unit_points {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [lsort -integer $xs] [lsort -integer $ys]]
}

# DENSE GROUPS
# Up to four groups over each unit where late changes are likeliest, at the
# quartiles of its cells, and one at the register that drives the interrupt.
# Grid groups keep 10 um from them.
foreach pattern {u_regs/* u_regport/* u_sequencer/* u_path_out/*} {
    lassign [unit_points $pattern] xs ys
    set count [llength $xs]
    if {$count == 0} { utl::error FLW 961 "No cells match $pattern" }
    foreach fx {0.25 0.75} {
        foreach fy {0.25 0.75} {
            add_group [lindex $xs [expr {int($fx * $count)}]] [lindex $ys [expr {int($fy * $count)}]] $pattern \
                [um_to_dbu 8]
        }
    }
}
set interrupt_driver ""
foreach iterm [[$block findNet done_irq] getITerms] {
    if {[$iterm isOutputSignal]} { set interrupt_driver [$iterm getInst] }
}
if {$interrupt_driver eq ""} { utl::error FLW 962 "done_irq has no driver" }
lassign [$interrupt_driver getLocation] x y
add_group $x $y done_irq

# GRID
# A square grid at SPARE_PITCH_UM over the standard-cell ground.
for {set y [expr {[$spare_core yMin] + $pitch / 2}]} {$y < [$spare_core yMax]} {incr y $pitch} {
    for {set x [expr {[$spare_core xMin] + $pitch / 2}]} {$x < [$spare_core xMax]} {incr x $pitch} {
        set near 0
        set bx [expr {$x / $spare_bin}]
        set by [expr {$y / $spare_bin}]
        set span [expr {$pitch / 2 / $spare_bin}]
        for {set i -$span} {$i <= $span && !$near} {incr i 2} {
            for {set j -$span} {$j <= $span && !$near} {incr j 2} {
                if {[dict exists $spare_bins [expr {$bx + $i}],[expr {$by + $j}]]} { set near 1 }
            }
        }
        if {$near} { add_group $x $y grid [um_to_dbu 10] }
    }
}

# COVERAGE
# Groups are added at the cell farthest from any group until every cell lies
# within SPARE_REACH_UM of a group centre.
proc farthest_cell {bins} {
    set worst 0
    set worst_point ""
    set worst_key ""
    foreach key [dict keys $bins] {
        lassign [split $key ,] bx by
        set x [expr {($bx + 0.5) * $::spare_bin}]
        set y [expr {($by + 0.5) * $::spare_bin}]
        set nearest 1e18
        foreach group $::spare_groups {
            set distance [expr {hypot([lindex $group 1] - $x, [lindex $group 2] - $y)}]
            if {$distance < $nearest} { set nearest $distance }
            if {$nearest <= $worst} break
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
            set worst_key $key
        }
    }
    return [list $worst {*}$worst_point $worst_key]
}
# A cell in a macro channel that no group can reach even then is left to
# the groups outside it, and counts in the farthest distance.
set targets $spare_bins
set unserved 0
for {set added 0} {$added < 100} {incr added} {
    lassign [farthest_cell $targets] worst x y key
    if {$worst <= $spare_reach} break
    if {![add_group $x $y coverage]} {
        set spare_clear [um_to_dbu 3]
        set found [add_group $x $y coverage]
        set spare_clear $clearance
        if {!$found} {
            dict unset targets $key
            incr unserved
        }
    }
}
lassign [farthest_cell $spare_bins] worst x y
puts [format "SPARE farthest cell at (%.1f, %.1f), %d cell bins left to groups outside their channel" \
    [dbu_to_um $x] [dbu_to_um $y] $unserved]

set spare_area 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    }
}
puts [format "SPARE groups=%d cells=%d area_um2=%.1f farthest_cell_um=%.1f" [llength $spare_groups] \
    [expr {[llength $spare_groups] * [llength $spare_kinds] / 2}] $spare_area [dbu_to_um $worst]]

# GROUP LIST
# The check compares every later database with this list.
set stream [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $stream "instance,master,x_um,y_um,orient,reason"
foreach group $spare_groups {
    lassign $group name gx gy why
    foreach {kind cell} $spare_kinds {
        set inst [$block findInst spare_${name}_$kind]
        lassign [$inst getLocation] x y
        puts $stream [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
            [dbu_to_um $x] [dbu_to_um $y] [$inst getOrient] $why]
    }
}
close $stream

# Supplies first, since global_connect passes over cells that are not to be
# touched. The spare flops stay free, because the tree builder stops on a
# flop that is not to be touched.
global_connect
foreach group $spare_groups {
    set name [lindex $group 0]
    foreach {kind cell} $spare_kinds {
        if {![string match flop_* $kind]} { [$block findInst spare_${name}_$kind] setDoNotTouch 1 }
    }
    [$block findNet spare_${name}_low] setDoNotTouch 1
}
