# CELL COUNT BY UNIT
# Reads DATABASE and counts standard cells (taps, fill and decap left out) by
# what they are: scan flops, hold buffers, clock tree, and the logic of each
# unit by its instance path. The kinematics unit is split into its schedule
# table, its coefficient multiplexers and the rest.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc category {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return "scan flops" }
    if {[regexp {^hold[0-9]+$} $name]} { return "hold buffers" }
    if {[regexp {^(clkbuf|clkload|delaybuf|clknet|cts)} $name] || [string match *_clock_buffer $name]} {
        return "clock tree"
    }
    if {[regexp {^scan_(input|output)_} $name]} { return "scan ports" }
    set path [split $name /]
    if {[llength $path] == 1} { return "top level and repair" }
    set unit [lindex $path 0]
    if {$unit eq "u_fk"} {
        switch -glob -- [lindex $path 1] {
            u_schedule { return "u_fk schedule table" }
            u_mac* - g_* { return "u_fk multiply-accumulate" }
            u_cordic { return "u_fk cordic" }
            default { return "u_fk operand multiplexers and control" }
        }
    }
    return $unit
}

set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set key [category $inst]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
    incr total
    set total_area [expr {$total_area + $area}]
}

foreach key [lsort [dict keys $counts]] {
    puts [format "CELLS %-44s %7d %9.1f um2" $key [dict get $counts $key] [dict get $areas $key]]
}
puts [format "CELLS %-44s %7d %9.1f um2" total $total $total_area]
