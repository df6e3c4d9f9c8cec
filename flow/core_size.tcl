source $::env(FLOW_DIR)/flow_util.tcl

# CELL AND MACRO AREA
# Cells count at their scan size, since the swap follows in this same step.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macro_area $area
    } else {
        incr cell_area $area
    }
}
set scan_area 0
foreach inst [scan_candidates $block] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    incr scan_area [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
}

# UTILIZATION ON THE FIXED OUTLINE
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
lassign $::env(CORE_AREA) x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set used [expr {($cell_area + $scan_area + $macro_area) / $um2}]
puts [format "CORE_SIZE cells_um2=%.1f scan_um2=%.1f macros_um2=%.1f core_um=%.3fx%.3f utilization_pct=%.2f" \
    [expr {$cell_area / $um2}] [expr {$scan_area / $um2}] [expr {$macro_area / $um2}] \
    $width $height [expr {100.0 * $used / ($width * $height)}]]
puts "CORE_AREA $::env(CORE_AREA)"
puts "DIE_AREA $::env(DIE_AREA)"
