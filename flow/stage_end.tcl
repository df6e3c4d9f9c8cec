set block [ord::get_db_block]

# SUPPLY PINS
# Cells added by repair since the grid was built are not on VDD and VSS yet.
if {[llength [$block getRows]]} {
    global_connect
}

# CELL COUNT
set counts [dict create cells 0 flops 0 scan 0 buffers 0 slvt 0 taps 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[string match *_SL $name]} { dict incr counts slvt }
}
set dbu [$block getDbUnitsPerMicron]
# The synthesis step reports under the floorplan's metrics name, so tell it by the missing rows.
set stage [utl::pop_metrics_stage]
utl::push_metrics_stage $stage
set stage [lindex [split $stage _] 0]
if {[llength [$block getRows]] == 0} { set stage synth }
puts [format "CELL_COUNT stage=%s cells=%d flops=%d scan_flops=%d buffers=%d slvt_pct=%.1f taps=%d area_um2=%.1f" \
    $stage [dict get $counts cells] [dict get $counts flops] [dict get $counts scan] \
    [dict get $counts buffers] [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}] [dict get $counts taps] [expr {$area / $dbu / $dbu}]]
