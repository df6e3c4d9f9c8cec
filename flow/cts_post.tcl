# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the clocks are propagated, so that every port
# budget counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CARDINAL_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
