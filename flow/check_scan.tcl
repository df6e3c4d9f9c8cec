read_db $::env(PLACED)
source $::env(PROJECT_DIR)/scripts/check_scan_chains.tcl
