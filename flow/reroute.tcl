# REROUTE STAGE
# Routes again, on the routed database and on metal alone, the nets that
# REROUTE_LIST names (one a line: net name, then the reason), with every
# other wire held as fixed metal (eco/scratch_route.tcl). It mends markers
# that the router does not report and sign-off does.
#   DATABASE  routed database    OUTPUT  database written
foreach name {DATABASE OUTPUT REROUTE_LIST} {
    if {![info exists ::env($name)]} {
        puts "REROUTE FAIL no $name"
        exit 1
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set touched [dict create]
set stream [open $::env(REROUTE_LIST)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set name [lindex [split [string trim $line]] 0]
    if {[$block findNet $name] eq "NULL"} {
        puts "REROUTE FAIL no net $name in [file tail $::env(DATABASE)]"
        exit 1
    }
    dict set touched $name 1
}
close $stream
source $::env(PROJECT_DIR)/eco/scratch_route.tcl
set touched [scratch_route $touched [file dirname $::env(OUTPUT)]/reroute]
puts "REROUTE nets=[dict size $touched] [lsort [dict keys $touched]]"
write_db $::env(OUTPUT)
