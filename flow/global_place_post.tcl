source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/stage_end.tcl
