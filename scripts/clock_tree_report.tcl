source /opt/signoff/sdc.tcl

# One corner a session, as the clock report reads it.
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
set corner $::env(CLOCK_CORNER)
if {![dict exists $libraries $corner]} {
    utl::error FLW 970 "CLOCK_CORNER must be SS, TT or FF, not '$corner'"
}
foreach file [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(CLOCK_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/flow_util.tcl
source $::env(FLOW_DIR)/clock_util.tcl

unset -nocomplain ::env(CARDINAL_SCAN_FREE)
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(PROJECT_DIR)/flow/cardinal_rrt_func.sdc
sta::worst_slack_cmd max

set block [ord::get_db_block]
set scene [lindex [dict keys [lindex [dict values [dict get [::clock_arrival::latencies] clk_core]] 0]] 0]
proc arrival {pin} {
    return [latency_ps $pin $::scene]
}
proc centre_um {box} {
    return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc net_length_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre_um [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [centre_um [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# WALK THE TREE
# Records every clock cell and register below clk_core with its level, its
# driver and its arrival.
set pin_net [[$block findBTerm clk_core] getNet]
lassign [centre_um [[$block findBTerm clk_core] getBBox]] pin_x pin_y
set csv [open $::env(CLOCK_TREE_CSV) w]
puts $csv "kind,name,master,level,x_um,y_um,arrival_ps,driver,net_sinks,net_length_um,gated"
set pending [list [list $pin_net 0 clk_core 0]]
set registers {}
set leaves [dict create]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level driver gated
    set sinks [llength [$net getITerms]]
    set length [net_length_um $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [centre_um [$inst getBBox]] x y
        set name [$inst getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* $master]} {
            set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
            set value [arrival $name/[[$iterm getMTerm] getName]]
            puts $csv [join [list $kind $name $master $level $x $y [format %.1f $value] $driver [expr {$sinks - 1}] [format %.1f $length] $gated] ,]
            if {$kind eq "register"} {
                lappend registers [list $name $x $y $value $driver $level $gated]
                dict lappend leaves $driver $value
            }
            continue
        }
        set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set value [arrival $name/[[$output getMTerm] getName]]
        puts $csv [join [list [expr {[string match ICG* $master] ? "gate" : "buffer"}] $name $master [expr {$level + 1}] \
            $x $y [format %.1f $value] $driver [expr {$sinks - 1}] [format %.1f $length] $gated] ,]
        lappend pending [list [$output getNet] [expr {$level + 1}] $name [expr {$gated || [string match ICG* $master]}]]
    }
}
close $csv

# SUMMARY
set values [lsort -real [lmap record $registers {lindex $record 3}]]
set mean [mean_of $values]
puts [format "TREE corner=%s registers=%d mean_ps=%.1f min_ps=%.1f max_ps=%.1f skew_ps=%.1f pin_um=(%.1f,%.1f)" \
    $corner [llength $values] $mean [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] $pin_x $pin_y]

# Trunk: the chain of single-output buffers from the pin to the first net
# with more than one clock cell on it.
set net $pin_net
set trunk 0
while {1} {
    set cells [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $cells] != 1} break
    set inst [lindex $cells 0]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    incr trunk
    lassign [centre_um [$inst getBBox]] x y
    puts [format "TREE trunk %d %s %s at (%.1f,%.1f) distance_from_pin_um=%.1f arrival_ps=%.1f" $trunk [$inst getName] \
        [[$inst getMaster] getName] $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [arrival [$inst getName]/Y]]
    set net [[$inst findITerm Y] getNet]
}

# Late registers by region of the core, in 8 x 8 tiles.
set core [$block getCoreArea]
set tile_x [expr {[dbu_to_um [$core dx]] / 8.0}]
set tile_y [expr {[dbu_to_um [$core dy]] / 8.0}]
set late_limit [expr {$mean + 15.0}]
set early_limit [expr {$mean - 15.0}]
set tiles [dict create]
foreach record $registers {
    lassign $record name x y value
    set key [format "%d,%d" [expr {int(($x - 2.16) / $tile_x)}] [expr {int(($y - 2.16) / $tile_y)}]]
    dict lappend tiles $key $value
}
puts [format "TREE tiles of %.1f x %.1f um, column,row from the south-west: registers mean_ps max_ps late(>mean+15)" $tile_x $tile_y]
foreach key [lsort -dictionary [dict keys $tiles]] {
    set list [dict get $tiles $key]
    set late [llength [lmap value $list {expr {$value > $late_limit ? 1 : [continue]}}]]
    puts [format "TREE tile %s registers=%d mean_ps=%.1f max_ps=%.1f late=%d" $key [llength $list] [mean_of $list] \
        [tcl::mathfunc::max {*}$list] $late]
}

# Leaf nets, latest first: driver arrival, wire and load share of the leaf.
set rows {}
dict for {driver list} $leaves {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} continue
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set net [$output getNet]
    lassign [centre_um [$inst getBBox]] x y
    lappend rows [list $driver [[$inst getMaster] getName] [tcl::mathfunc::max {*}$list] [mean_of $list] [llength $list] \
        [net_length_um $net] [arrival $driver/[[$input getMTerm] getName]] [arrival $driver/[[$output getMTerm] getName]] $x $y]
}
set rows [lsort -real -decreasing -index 2 $rows]
puts "TREE leaves=[llength $rows], the 25 latest and the 10 earliest:"
foreach row [concat [lrange $rows 0 24] [lrange $rows end-9 end]] {
    lassign $row driver master max mean count length in out x y
    puts [format "TREE leaf %-40s %-22s sinks=%3d length_um=%6.1f input_ps=%6.1f output_ps=%6.1f sink_max_ps=%6.1f at (%.1f,%.1f)" \
        $driver $master $count $length $in $out $max $x $y]
}

# Levels
set levels [dict create]
foreach record $registers {
    dict lappend levels [lindex $record 5] [lindex $record 3]
}
foreach level [lsort -integer [dict keys $levels]] {
    set list [dict get $levels $level]
    puts [format "TREE level %d registers=%d mean_ps=%.1f min_ps=%.1f max_ps=%.1f" $level [llength $list] [mean_of $list] \
        [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
}
