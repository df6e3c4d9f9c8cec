source $::env(FLOW_DIR)/flow_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# SCAN SWAP
# ASAP7 scan flops are separate masters with extra pins, so each flop is
# rebuilt under its own name rather than swapped in place. Until the chains are
# stitched after global placement, each SI loops back to its own QN so that no
# data pin is left open.
set scan_enable [$block findNet scan_enable]
set swapped 0
foreach inst [scan_candidates $block] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} { [$scan findITerm SI] connect [dict get $nets QN] }
    incr swapped
}
puts "SCAN_SWAP flops=$swapped"

# KEEP-OUT
# The north-east corner belongs to the top's thermal sensor and process
# monitor: no cells, no rows and no wiring on M1 to M5. The blockage and the
# obstructions reach out to the die edge so that nothing passes round the corner.
lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1
set die [$block getDieArea]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set spacing [$row getSpacing]
    set sites [expr {($keep_x0 - $x) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
}

# REGISTER FILE FENCE
# The register file is fenced for global placement only, over the ground that
# the second collision lane took at two lanes, next to its readers.
# global_place_post.tcl removes the fence again, because repair and clock
# buffers join no group and would be legalised outside it, away from their
# loads.
if {[info exists ::env(REGFILE_FENCE_UM)] && [llength $::env(REGFILE_FENCE_UM)] == 4} {
    lassign $::env(REGFILE_FENCE_UM) fence_x0 fence_y0 fence_x1 fence_y1
    set fence [odb::dbRegion_create $block regfile_fence]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence [um_to_dbu $fence_x0] [um_to_dbu $fence_y0] [um_to_dbu $fence_x1] [um_to_dbu $fence_y1]
    set group [odb::dbGroup_create $fence regfile]
    set fenced_area 0
    foreach inst [$block getInsts] {
        if {![string match u_regfile/* [$inst getName]]} continue
        $group addInst $inst
        set master [$inst getMaster]
        incr fenced_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set box_area [expr {double([um_to_dbu [expr {$fence_x1 - $fence_x0}]]) * [um_to_dbu [expr {$fence_y1 - $fence_y0}]]}]
    puts [format "FENCE regfile cells=%d box=%s density=%.2f" [llength [$group getInsts]] $::env(REGFILE_FENCE_UM) \
        [expr {$fenced_area / $box_area}]]
}
