source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# SHORT ROWS
# tapcell can leave a short row beside a macro (under about 14 um) without any
# tap, and the macro channels come close to that. Such a row gets one tap at
# its west end, which covers its whole length. A row too short even for that
# is removed.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict set tapped $y [expr {[dict exists $tapped $y] ? [concat [dict get $tapped $y] $x] : $x}]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
        }
    }
    if {$covered} continue
    if {[$box dx] < [$tap_master getWidth]} {
        odb::dbRow_destroy $row
        continue
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
}
puts "Taps added in short rows: $added"
