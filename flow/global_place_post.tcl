set block [ord::get_db_block]

# FENCES
# Only global placement follows the floorplan's fences.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/stage_end.tcl
