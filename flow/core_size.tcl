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

# CORE OUTLINE
# Height snaps to whole rows and width to whole sites, which moves the
# utilization by far less than a tenth of a point.
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set used [expr {($cell_area + $scan_area + $macro_area) / $um2}]
set core_area [expr {$used / $::env(CORE_UTILIZATION_TARGET)}]
set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set height [expr {round($height * $dbu / $row_height) * $row_height}]
set width [expr {round($height * $::env(CORE_ASPECT) / $site_width) * $site_width}]
set margin [um_to_dbu $::env(CORE_MARGIN_UM)]

set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [list [dbu_to_um $margin] [dbu_to_um $margin] [dbu_to_um $core_x1] [dbu_to_um $core_y1]]
set ::env(DIE_AREA) [list 0 0 [dbu_to_um [expr {$core_x1 + $margin}]] [dbu_to_um [expr {$core_y1 + $margin}]]]

set start [expr {100.0 * $used * $um2 / (double($width) * $height)}]
puts [format "CORE_SIZE cells_um2=%.1f scan_um2=%.1f macros_um2=%.1f core_um=%.3fx%.3f utilization_pct=%.2f" \
    [expr {$cell_area / $um2}] [expr {$scan_area / $um2}] [expr {$macro_area / $um2}] \
    [dbu_to_um $width] [dbu_to_um $height] $start]
puts "CORE_AREA $::env(CORE_AREA)"
puts "DIE_AREA $::env(DIE_AREA)"
