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

# STARTPOINTS AND READ DATA
# A read port's data has three kinds of startpoint: its six address flops
# (through the multiplexer select), the 768 entry flops (through the
# multiplexer data) and the write ports (through the write-to-read bypass),
# whose enables, addresses and data come from flops of the units that write,
# so that a bypass path is any path through the write-port nets and then the
# read data.
# Port k holds raddr_q bits 6k+5 to 6k, and its data is rf_rdata bits 16k+15
# to 16k, the nets from the read multiplexer to the consumers' operand flops.
set address [dict create]
set address_all {}
foreach cell [get_cells -quiet -hierarchical *raddr_q*] {
    if {[regexp {(^|/)u_regfile/raddr_q\[([0-9]+)\]} [get_full_name $cell] -> _ bit]} {
        dict lappend address [expr {$bit / 6}] $cell
        lappend address_all $cell
    }
}
set entries [get_cells -quiet -hierarchical u_regfile/g_entry*value*]
set data [dict create]
foreach net [get_nets -quiet rf_rdata*] {
    if {[regexp {^rf_rdata\\?\[([0-9]+)\\?\]$} [get_full_name $net] -> bit]} {
        dict lappend data [expr {$bit / 16}] $net
    }
}
# The bypass paths pass the write ports' nets into the register file
# (rf_we, rf_waddr and rf_wdata) and then the read data.
set write_nets {}
foreach net [get_nets -quiet rf_w*] {
    if {[regexp {^rf_w(e|addr|data)\\?\[[0-9]+\\?\]$} [get_full_name $net]]} { lappend write_nets $net }
}
puts "database [file tail $database], stage $stage, $parasitics parasitics, slow scene, functional SDC"
puts "startpoints: [llength $address_all] address flops, [llength $entries] entry flops; [llength $write_nets] write-port nets of 69"
if {[llength $entries] != 768} { fail_run "[llength $entries] entry flops found, 768 expected" }
if {[llength $write_nets] == 0} { fail_run "no write-port nets found" }
if {[llength $write_nets] != 69} { puts "note: [llength $write_nets] write-port nets of 69 found, synthesis renamed or removed the others" }

# A search frees the paths of the one before it, so each is read at once
# into its slack, startpoint and endpoint.
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "" }
    set path [lindex $paths 0]
    return [dict create slack [sta::time_sta_ui [$path slack]] \
        startpoint [get_full_name [get_property $path startpoint]] endpoint [get_full_name [$path pin]]]
}

proc slack_of {path} {
    return [dict get $path slack]
}

# A spoiled run (REGFILE_SPOIL=bypass) loads the output of the register that
# launches the worst bypass path with 300 fF more, so that the paths it
# launches lose slack and the address and entry paths do not; the check must
# then fail on the bypass.
if {[info exists ::env(REGFILE_SPOIL)] && $::env(REGFILE_SPOIL) ne ""} {
    if {$::env(REGFILE_SPOIL) ne "bypass"} { fail_run "unknown spoil $::env(REGFILE_SPOIL)" }
    set all_data {}
    dict for {port nets} $data { lappend all_data {*}$nets }
    set path [worst_path -through $write_nets -through $all_data]
    if {$path eq ""} { fail_run "spoil: no bypass path" }
    set output [get_pins [dict get $path startpoint]]
    set net [get_nets -of_objects $output]
    set_load 300 $net
    puts "SPOIL 300 fF on [get_full_name $net], the output of [get_full_name [get_cells -of_objects $output]]"
}

# WORST PATH PER PORT
set failures 0
set worst ""
set worst_slack 1e30
for {set port 0} {$port < 6} {incr port} {
    if {![dict exists $address $port] || ![dict exists $data $port]} {
        puts "port $port: address flops or read data nets not found"
        incr failures
        continue
    }
    set nets [dict get $data $port]
    if {[llength $nets] != 16} { puts "note: port $port has [llength $nets] read data nets of 16" }
    set port_worst ""
    set line [format "port %d:" $port]
    foreach kind {address entry bypass} from [list [list -from [dict get $address $port]] [list -from $entries] \
            [list -through $write_nets]] {
        set path [worst_path {*}$from -through $nets]
        if {$path eq ""} {
            puts "port $port: no constrained $kind path through its read data"
            incr failures
            continue
        }
        append line [format "  %s %7.1f" $kind [slack_of $path]]
        if {$port_worst eq "" || [slack_of $path] < [slack_of $port_worst]} {
            set port_worst $path
            set port_kind $kind
        }
    }
    # The worst path through the port's data from any startpoint, found
    # without a startpoint list, is the port's figure. Its startpoint is
    # named by kind: the write-port nets found by name may not carry every
    # bypass path, so a worse path from elsewhere is a bypass or other path.
    set any [worst_path -through $nets]
    if {$any eq ""} {
        puts "port $port: no constrained path through its read data"
        incr failures
        continue
    }
    if {$port_worst eq "" || [slack_of $any] < [slack_of $port_worst] - 0.05} {
        set port_worst $any
        set port_kind "bypass or other"
    }
    append line [format "  any %7.1f" [slack_of $any]]
    set slack [slack_of $any]
    puts [format "%s  worst %7.1f ps (%s) from %s to %s" $line $slack $port_kind \
        [dict get $port_worst startpoint] [dict get $port_worst endpoint]]
    if {$slack < 0} { incr failures }
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst $port
        set worst_path_end $port_worst
        set worst_kind $port_kind
    }
}

if {$worst ne ""} {
    report_checks -from [get_pins [dict get $worst_path_end startpoint]] -through [dict get $data $worst] \
        -to [get_pins [dict get $worst_path_end endpoint]] -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
}
if {$failures || $worst eq ""} {
    puts [format "FAIL regfile ports: %d items below zero slack or unmeasured, worst %s" \
        $failures [expr {$worst eq "" ? "none" : [format "%.1f ps on port %d (%s)" $worst_slack $worst $worst_kind]}]]
    exit 1
}
puts [format "PASS regfile ports: all 6 read ports at slack >= 0 from every startpoint, worst %.1f ps on port %d (%s)" \
    $worst_slack $worst $worst_kind]
