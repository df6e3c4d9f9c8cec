proc fail_run {message} {
    puts "FAIL regfile ports: $message"
    exit 1
}

# The script reads the libraries and corners of the flow's own environment.
foreach name {SCRIPTS_DIR PLATFORM_DIR RESULTS_DIR CORNERS PROJECT_DIR} {
    if {![info exists ::env($name)]} { fail_run "no $name, run it in the flow (make check-regfile-ports)" }
}
source $::env(SCRIPTS_DIR)/util.tcl

# DATABASE
# DATABASE names the database, by default the latest stage database of the
# flow variant. A routed one is timed with the SPEF that SPEF names, or the one
# beside it, and anything else with placement parasitics.
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
} else {
    set database [lindex [lsort [glob -nocomplain -directory $::env(RESULTS_DIR) {[3-6]_[a-z]*.odb}]] end]
}
if {$database eq "" || ![file exists $database]} { fail_run "no database '$database'" }
if {![regexp {^([0-9])_} [file tail $database] -> stage]} { fail_run "no stage number in [file tail $database]" }

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# CONSTRAINTS
# The functional mode as sign-off holds it: scan controls at 0 by case analysis.
# After the tree, the port budgets count from the propagated clock arrival.
unset -nocomplain ::env(CARDINAL_SCAN_FREE)
if {$stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/flow/cardinal_rrt_func.sdc
if {$stage >= 4} {
    # A database named after the tree stage but without a tree would give
    # latencies of the bare clock nets, so it stops here.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
            set loads [llength [$net getITerms]]
            if {$loads > 64} { fail_run "stage $stage database, but [get_full_name $source] drives $loads pins directly" }
        }
    }
    set_propagated_clock [all_clocks]
}

# PARASITICS
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
} elseif {$stage >= 5 && [file exists [file rootname $database].spef]} {
    set spef [file rootname $database].spef
}
if {$spef ne ""} {
    if {![file exists $spef]} { fail_run "no SPEF '$spef'" }
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set scene [sta::find_scene slow]
if {$scene eq "NULL" || $scene eq ""} { fail_run "no slow scene in CORNERS" }

# READ-ADDRESS FLOPS
# Port k holds raddr_q bits 6k+5 to 6k.
set ports [dict create]
foreach cell [get_cells -quiet -hierarchical *raddr_q*] {
    if {[regexp {(^|/)u_regfile/raddr_q\[([0-9]+)\]} [get_full_name $cell] -> _ bit]} {
        dict lappend ports [expr {$bit / 6}] $cell
    }
}

# WORST PATH PER PORT
puts "database [file tail $database], stage $stage, $parasitics parasitics, slow scene, functional SDC"
set failures 0
set worst ""
set worst_slack 1e30
for {set port 0} {$port < 6} {incr port} {
    if {![dict exists $ports $port]} {
        puts "port $port: no address flops found"
        incr failures
        continue
    }
    set flops [dict get $ports $port]
    set paths [find_timing_paths -from $flops -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "port $port: no constrained path from [llength $flops] address flops"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    puts [format "port %d: slack %8.1f ps  endpoint %s  (%d address flops)" \
        $port $slack [get_full_name [$path pin]] [llength $flops]]
    if {[llength $flops] != 6} {
        puts "note: port $port has [llength $flops] address flops, synthesis removed the others"
    }
    if {$slack < 0} { incr failures }
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst $port
    }
}

if {$worst ne ""} {
    report_checks -from [dict get $ports $worst] -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
}
if {$failures || $worst eq ""} {
    puts [format "FAIL regfile ports: %d of 6 ports below zero slack or unmeasured, worst %s" \
        $failures [expr {$worst eq "" ? "none" : [format "%.1f ps on port %d" $worst_slack $worst]}]]
    exit 1
}
puts [format "PASS regfile ports: all 6 read ports at slack >= 0, worst %.1f ps on port %d" $worst_slack $worst]
