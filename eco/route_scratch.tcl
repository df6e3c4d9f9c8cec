# The route of a metal-only change, in a scratch session of its own. It reads
# the held copy that eco/def_hold.py wrote, in which every net but the changed
# ones is special, fixed metal, routes the changed nets around it and writes
# the routed copy, and the router's markers; the caller judges them. The flow's
# environment gives the LEFs and routing layers.
#   SCRATCH_DEF  held copy    ROUTED_DEF  output    SCRATCH_REPORTS  folder
#   SCRATCH_THREADS  threads
foreach name {SCRATCH_DEF ROUTED_DEF SCRATCH_REPORTS TECH_LEF SC_LEF MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        puts "ECO_ROUTE FAIL no $name"
        exit 1
    }
}
set_thread_count [expr {[info exists ::env(SCRATCH_THREADS)] ? $::env(SCRATCH_THREADS) : 4}]
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

# The nets left to the router: regular signal nets without wires.
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
puts "ECO_ROUTE nets_to_route=$open_nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(SCRATCH_REPORTS)/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
if {[file exists $::env(SCRATCH_REPORTS)/eco_route_drc.rpt]} {
    set stream [open $::env(SCRATCH_REPORTS)/eco_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
puts "ECO_ROUTE violations=$violations"
write_def $::env(ROUTED_DEF)
