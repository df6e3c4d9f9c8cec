source $::env(FLOW_DIR)/flow_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# PIN SIDES
# Task and obstacle inputs come from the scene block on the west, the path
# goes east, and the register port, interrupt, clocks, resets and scan are on
# the south edge.
set sides {west {task_* obs_*} east {path_*} south {*}}
set groups [dict create west {} east {} south {}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {side patterns} $sides {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1 }
        }
        if {$hit} {
            dict lappend groups $side $name
            break
        }
    }
}

# EXCLUDED SPANS
# No pin is placed beside a macro that stands on the core edge, nor beside the
# keep-out, nor anywhere on the north edge.
set margin [um_to_dbu 2]
set excluded [list top:*]
lassign [keepout_box] keep_x0 keep_y0
lappend excluded [format "right:%.3f-%.3f" [dbu_to_um [expr {$keep_y0 - $margin}]] [dbu_to_um [$die yMax]]]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] - $margin}]
    set high [expr {[$box yMax] + $margin}]
    if {$low <= [$core yMin]} { set low [$die yMin] }
    if {$high >= [$core yMax]} { set high [$die yMax] }
    set span [format "%.3f-%.3f" [dbu_to_um $low] [dbu_to_um $high]]
    if {[$box xMin] - [$core xMin] < $margin} { lappend excluded left:$span }
    if {[$core xMax] - [$box xMax] < $margin} { lappend excluded right:$span }
}

set edges {west left east right south bottom}
set east_top [dbu_to_um [expr {$keep_y0 - $margin}]]
dict for {side names} $groups {
    set region [dict get $edges $side]:*
    if {$side eq "east"} { set region right:0-$east_top }
    puts "PINS $side [llength $names] region $region"
    set_io_pin_constraint -pin_names $names -region $region
}

foreach span $excluded {
    append ::env(PLACE_PINS_ARGS) " -exclude $span"
}
puts "PINS excluded: $excluded"
