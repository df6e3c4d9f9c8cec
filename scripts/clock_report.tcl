source /opt/signoff/sdc.tcl

# ONE CORNER
# Each corner is read in a session of its own, so that no clock arrival mixes
# the libraries of two corners.
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
set corner $::env(CLOCK_CORNER)
if {![dict exists $libraries $corner]} {
    utl::error FLW 930 "CLOCK_CORNER must be SS, TT or FF, not '$corner'"
}
foreach file [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(CLOCK_DB)
source $::env(LAYER_PARASITICS_FILE)

unset -nocomplain ::env(CARDINAL_SCAN_FREE)
set ::clock_tree_built 1
# Extracted wires where the layout is routed, placement estimates before
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(PROJECT_DIR)/flow/cardinal_rrt_func.sdc

# TREE PRESENT
# A built tree leaves only buffers on each clock port's net. A flop or a clock
# gate there means the database has no tree.
set block [ord::get_db_block]
foreach clock {clk_core clk_reg} {
    set loads [[[$block findBTerm $clock] getNet] getITerms]
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^BUF} $master]} {
            utl::error FLW 931 "$clock has no clock tree: its port drives [[$iterm getInst] getName] ($master)"
        }
    }
    if {[llength $loads] == 0} {
        utl::error FLW 932 "$clock drives nothing"
    }
}

# INSERTION DELAY AND SKEW
# Register clock pins only, as sign-off counts them. Clock gates and the SRAMs
# are reported apart.
set macros [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies $macros] {
    set values {}
    dict for {pin scenes} $pins {
        lappend values [lindex [dict values $scenes] 0]
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set mean [expr {$total / [llength $values]}]
    set ::register_mean($clock) $mean
    puts [format "CLOCK_REPORT corner=%s clock=%s registers=%d insertion_min_ps=%.1f insertion_mean_ps=%.1f insertion_max_ps=%.1f skew_ps=%.1f" \
        $corner $clock [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {$mean * 1e12}] \
        [expr {[lindex $values end] * 1e12}] [expr {([lindex $values end] - [lindex $values 0]) * 1e12}]]
}

# GATED AND FREE BRANCHES
# A register is gated when a clock gate lies between it and the port.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
dict for {clock pins} [::clock_arrival::latencies $macros] {
    set branches [dict create gated {} free {}]
    dict for {pin scenes} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict lappend branches [expr {[behind_gate $inst] ? "gated" : "free"}] [lindex [dict values $scenes] 0]
    }
    dict for {branch values} $branches {
        if {![llength $values]} continue
        set values [lsort -real $values]
        set total 0.0
        foreach value $values { set total [expr {$total + $value}] }
        puts [format "CLOCK_REPORT corner=%s clock=%s branch=%s registers=%d insertion_min_ps=%.1f insertion_mean_ps=%.1f insertion_max_ps=%.1f" \
            $corner $clock $branch [llength $values] [expr {[lindex $values 0] * 1e12}] \
            [expr {$total / [llength $values] * 1e12}] [expr {[lindex $values end] * 1e12}]]
    }
}

# SRAM CLOCKS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set vertex [lindex [[sta::get_port_pin_error pin [$inst getName]/clk] vertices] 0]
    dict for {clock scenes} [::clock_arrival::at_vertex $vertex rise] {
        set arrival [lindex [dict values $scenes] 0]
        puts [format "CLOCK_REPORT corner=%s clock=%s sram=%s insertion_ps=%.1f lead_ps=%.1f" \
            $corner $clock [$inst getName] [expr {$arrival * 1e12}] [expr {($::register_mean($clock) - $arrival) * 1e12}]]
    }
}
