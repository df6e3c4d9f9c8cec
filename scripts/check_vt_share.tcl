set slvt_limit_pct 35.0
set hold_limit_pct 8.0

# DATABASE
# DATABASE names the database. OpenROAD takes no script arguments, and the
# default is the latest stage database of the base flow (3_place, 4_cts,
# 5_route or 6_final), found by name.
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
} else {
    set results [file normalize [file dirname [info script]]/../build/flow/results/asap7/cardinal_rrt/base]
    set database [lindex [lsort [glob -nocomplain -directory $results {[3-6]_[a-z]*.odb}]] end]
}
if {$database eq "" || ![file exists $database]} {
    puts "FAIL vt share: no database '$database'"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELLS
# Hold repair names each buffer it inserts hold<N> (Resizer makeUniqueInstName),
# at the top of the hierarchy or under the driver's module.
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
if {$cells == 0} {
    puts "FAIL vt share: no standard cells in $database"
    exit 1
}

# FIGURES
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
puts [format "database %s: %d standard cells, %.1f um2" [file tail $database] $cells $area]
puts [format "SLVT cells %d of %d (%.2f%%, %.2f%% of area), limit %.0f%%" \
    $slvt $cells $slvt_pct [expr {100.0 * $slvt_area / $area}] $slvt_limit_pct]
puts [format "hold buffers %d, %.2f um2 (%.2f%% of cell area), limit below %.0f%%" \
    $hold_cells $hold_area $hold_pct $hold_limit_pct]
if {![regexp {^([0-9])_} [file tail $database] -> stage] || $stage < 4} {
    puts "note: hold repair runs with the clock tree, so this database has no hold buffers yet"
}

set failed [expr {$slvt_pct > $slvt_limit_pct || $hold_pct >= $hold_limit_pct}]
puts [format "%s vt share: SLVT %.2f%% of cells (<= %.0f%%), hold buffers %.2f%% of area (< %.0f%%)" \
    [expr {$failed ? "FAIL" : "PASS"}] $slvt_pct $slvt_limit_pct $hold_pct $hold_limit_pct]
exit $failed
