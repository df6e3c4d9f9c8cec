# LATE LEAVES
# The latest free leaves hang on long nets from branch points that the tree
# builder moved off the macros: on release 1.1's tree, eight leaves west of the
# goal node macros sit on an 89 um net driven from the east channel, and
# their registers arrive about 30 ps after the mean at SS. The leaf balance
# only delays early leaves, so these set the skew.
#
# The late free leaves of each input net get a driver of their own (BUFx12)
# at their centre. Its input joins the free-tree buffer net whose arrival at
# SS gives the leaves the mean, preferring nearby nets, so that net gains one
# pin and no other leaf moves much. The first pass assumes 20 ps through the
# new driver and the second corrects by what the first measured. A re-drive
# is kept only if its leaves end nearer the mean; otherwise the leaves go
# back to their net and the driver is removed. Gated leaves are left alone.
set late_tolerance_ps 10.0
set late_driver_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set late_root [[[$block findBTerm clk_core] getNet] getName]

proc late_leaf_groups {tolerance} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set units [clock_units]
    lassign [unit_means units] mean low high means
    set groups [dict create]
    dict for {unit value} $means {
        if {$value <= $mean + $tolerance} continue
        set inst [$block findInst $unit]
        if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
        if {[clock_gate_of $inst A] ne ""} continue
        set net [[$inst findITerm A] getNet]
        dict lappend groups [$net getName] $unit
    }
    return [list $mean $low $high $means $groups]
}

proc group_offset {means mean leaves} {
    set values [lmap leaf $leaves {dict get $means $leaf}]
    return [expr {[mean_of $values] - $mean}]
}

lassign [late_leaf_groups $late_tolerance_ps] mean low high means groups
puts [format "LATE_LEAVES before mean_ss_ps=%.1f min=%.1f max=%.1f skew=%.1f nets=%d" \
    $mean $low $high [expr {$high - $low}] [dict size $groups]]

set redrives [dict create]
set index 0
dict for {net_name leaves} $groups {
    set old_net [$block findNet $net_name]
    set before [group_offset $means $mean $leaves]
    # Centre of the leaves' inputs
    set xs {}
    set ys {}
    foreach leaf $leaves {
        set box [[[$block findInst $leaf] findITerm A] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set x [expr {int([mean_of $xs])}]
    set y [expr {int([mean_of $ys])}]
    set driver [odb::dbInst_create $block $late_driver_cell clock_redrive_$index]
    set new_net [odb::dbNet_create $block clock_redrive_${index}_net]
    $new_net setSigType CLOCK
    [$driver findITerm Y] connect $new_net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set leaf_input_ps [latency_ps [lindex $leaves 0]/A slow]
    if {$leaf_input_ps eq ""} {
        utl::error FLW 924 "No clock arrival at [lindex $leaves 0]/A"
    }
    foreach leaf $leaves {
        set input [[$block findInst $leaf] findITerm A]
        $input disconnect
        $input connect $new_net
    }
    dict set redrives $index [list $driver $new_net $old_net $leaves $before $leaf_input_ps]
    incr index
}

# The driver's input net, in two passes
set through_ps [dict create]
dict for {index entry} $redrives {
    dict set through_ps $index 20.0
}
foreach pass {1 2} {
    dict for {index entry} $redrives {
        lassign $entry driver new_net old_net leaves before leaf_input_ps
        set offset $before
        set target [expr {$leaf_input_ps - $offset - [dict get $through_ps $index]}]
        set input [$driver findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        set pin_box [$input getBBox]
        set found [best_tree_net $late_root $pin_box $target slow 0.15]
        if {$found eq ""} {
            utl::error FLW 922 "No clock buffer net found for clock_redrive_$index"
        }
        lassign $found net arrival distance
        $input connect $net
        dict set redrives $index [list $driver $new_net $old_net $leaves $before $leaf_input_ps $arrival]
        puts [format "LATE_LEAVES pass %d clock_redrive_%d leaves=%d from=%s offset_ps=%.1f net=%s arrival_ss_ps=%.1f distance_um=%.1f" \
            $pass $index [llength $leaves] [$old_net getName] $before [$net getName] $arrival $distance]
    }
    if {$pass == 1} {
        detailed_placement
        global_connect
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        dict for {index entry} $redrives {
            lassign $entry driver
            set output_ps [latency_ps [$driver getName]/Y slow]
            set input_ps [latency_ps [$driver getName]/A slow]
            if {$output_ps eq "" || $input_ps eq ""} {
                utl::error FLW 923 "No clock arrival at [$driver getName]"
            }
            dict set through_ps $index [expr {$output_ps - $input_ps}]
        }
    }
}
detailed_placement
global_connect

# Keep each re-drive only where it helped
lassign [late_leaf_groups $late_tolerance_ps] mean low high means groups
set undone 0
dict for {index entry} $redrives {
    lassign $entry driver new_net old_net leaves before
    set after [group_offset $means $mean $leaves]
    if {abs($after) < abs($before)} {
        puts [format "LATE_LEAVES kept clock_redrive_%d offset_ps %.1f to %.1f" $index $before $after]
        continue
    }
    puts [format "LATE_LEAVES undone clock_redrive_%d offset_ps %.1f to %.1f" $index $before $after]
    foreach leaf $leaves {
        set input [[$block findInst $leaf] findITerm A]
        $input disconnect
        $input connect $old_net
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $new_net
    incr undone
}
if {$undone} {
    detailed_placement
    global_connect
}
lassign [late_leaf_groups $late_tolerance_ps] mean low high means groups
puts [format "LATE_LEAVES result redrives=%d undone=%d mean_ss_ps=%.1f min=%.1f max=%.1f skew=%.1f" \
    [dict size $redrives] $undone $mean $low $high [expr {$high - $low}]]
remove_unloaded_clock_buffers
