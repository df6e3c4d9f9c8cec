source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED)
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING
# Sign-off's view of the functional mode, with scan held by case analysis:
# setup at the slow corner, hold at the fast one, placement parasitics.
unset -nocomplain ::env(CARDINAL_SCAN_FREE)
read_sdc $::env(PROJECT_DIR)/flow/cardinal_rrt_func.sdc
estimate_parasitics -placement

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [sta::worst_slack_scene $slow max]
set setup_tns [sta::total_negative_slack_scene_cmd $slow max]
set hold_wns [sta::worst_slack_scene $fast min]
set hold_tns [sta::total_negative_slack_scene_cmd $fast min]
puts [format "PLACE_TIMING setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# PICTURE
set def $::env(OBJECTS_DIR)/[file rootname [file tail $::env(PLACED)]].def
write_def $def
exec klayout -zz -r $::env(FLOW_DIR)/layout_image.py -rd layout=$def \
    -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] \
    -rd image=$::env(REPORTS_DIR)/[file rootname [file tail $::env(PLACED)]].png
puts "Picture: $::env(REPORTS_DIR)/[file rootname [file tail $::env(PLACED)]].png"
