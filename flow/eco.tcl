source $::env(FLOW_DIR)/flow_util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# The kit has one extraction rule set, so both corners read the final report's
# SPEF, each under its own name. Nets that the repair adds or changes are
# estimated from the incremental global route.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets' reference register is picked from the extracted arrivals.
# Read before the SPEF, the pick was 7.7 ps late at FF and hid a hold miss.
set ::clock_tree_built 1
read_sdc $::env(CARDINAL_SDC)
set_propagated_clock [all_clocks]

proc report_eco {stage} {
    puts [format "ECO_TIMING stage=%s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f" $stage \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
}
report_eco before
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
# Masters, places and net pins before the repair. Every net that touches a
# changed cell, or whose pins change, loses its wires and is routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
proc inst_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

# THRESHOLD SWAP ONLY
# With ECO_MODE=swap the repair only changes a cell's threshold voltage. The
# three flavours share footprint and pin shapes, so every wire can stay. This
# session only picks the swaps and writes them to swaps.txt: the resizer
# reports each change to the global router, which crashes (signal 11 in
# addDirtyNet) unless an incremental route is open, and closing that route
# deletes the wires of every touched net (119 opens in runs/009). The swaps
# are applied to the routed database by flow/eco_swap.tcl in a session of
# its own.
if {$::env(ECO_MODE) eq "swap"} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -sequence vt_swap \
        -match_cell_footprint -skip_pin_swap
    report_eco swapped

    # Flavour changes only; a footprint sizing is left out.
    set swaps {}
    set skipped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $insts_before $name]} {
            utl::error FLW 950 "ECO_MODE swap added $name"
        }
        set master [lindex [dict get $insts_before $name] 0]
        set new_master [[$inst getMaster] getName]
        if {$master eq $new_master} continue
        if {[regsub {_(L|R|SL)$} $master {}] ne [regsub {_(L|R|SL)$} $new_master {}]} {
            incr skipped
            continue
        }
        lappend swaps [list $name $master $new_master]
    }
    file mkdir $::env(ECO_OUT)
    set stream [open $::env(ECO_OUT)/swaps.txt w]
    foreach swap $swaps { puts $stream $swap }
    close $stream
    puts "ECO_SWAP cells=[llength $swaps] sizings_left_out=$skipped"
    exit
} else {
    # REPAIR
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

    # LEGALIZE NEW CELLS ONLY
    # Cells that the repair left alone are locked, so that legalization moves only
    # new and resized ones and their neighbours keep their wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "ECO_PLACEMENT locked=[llength $locked]"
    check_placement

    # WIRES TO REDO
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    set removed 0
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "ECO_NETS touched=[dict size $touched] wires_removed=$removed"
    global_route -end_incremental

    # ROUTE AND FILL
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter 64 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

}

file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc

# TIMING AFTER THE ECO
# Extracted again, so that the figures compare with the first line.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT)/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/eco.spef
}
read_sdc $::env(CARDINAL_SDC)
report_eco after
