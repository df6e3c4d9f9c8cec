source $::env(FLOW_DIR)/flow_util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# EXTRACTED PARASITICS
# The kit has one extraction rule set, so both corners read the same SPEF,
# each under its own name. Nets that the repair adds or changes are estimated
# from the incremental global route.
# The port budgets' reference register is picked from the extracted arrivals,
# so the SDC is read after the SPEF. Read before it, the pick was 7.7 ps late
# at FF and hid a hold miss.
proc read_extracted {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(CARDINAL_SDC)
    set_propagated_clock [all_clocks]
}
read_extracted $::env(RESULTS_DIR)/6_final.spef

# Slacks go to 0.001 ps, because a one-decimal format showed a 0.043 ps hold
# miss as -0.0.
proc report_eco {stage} {
    puts [format "ECO_TIMING stage=%s setup_wns_ps=%.3f setup_tns_ps=%.3f hold_wns_ps=%.3f hold_tns_ps=%.3f" $stage \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    report_checks -path_delay max -group_path_count 10 -format end -digits 3
    report_checks -path_delay min -group_path_count 10 -format end -digits 3
}
report_eco before
report_check_types -max_slew -max_capacitance -violators

# ENDPOINTS UNDER MARGIN
# Every endpoint under its margin is named, setup at the slow corner and hold
# at both. Those under zero fail sign-off and are counted on the
# ECO_LEFT_FAILING line. The stage still writes its outputs, since sign-off
# judges the block.
proc report_endpoints {} {
    set counts {}
    set failing 0
    set short 0
    foreach {check delay scene margin} [list setup max slow $::env(ECO_SETUP_MARGIN_PS) \
        hold min fast $::env(ECO_HOLD_MARGIN_PS) hold min slow $::env(ECO_HOLD_MARGIN_PS)] {
        set count 0
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path_end slack]
            if {$slack < 0} {
                set state failing
                incr count
            } else {
                set state short
                incr short
            }
            puts [format "ECO_ENDPOINT check=%s scene=%s slack_ps=%.3f state=%s pin=%s" $check $scene $slack $state \
                [get_full_name [get_property $path_end endpoint]]]
        }
        lappend counts ${check}_$scene=$count
        incr failing $count
    }
    puts "ECO_ENDPOINTS failing=$failing short=$short"
    if {$failing} {
        puts "ECO_LEFT_FAILING count=$failing [join $counts]"
    }
}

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

    # Flavour changes only. A sizing within the footprint is undone here, so
    # that the hold repair and the figures below see what eco_swap.tcl builds.
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $insts_before $name]} {
            utl::error FLW 950 "ECO_MODE swap added $name"
        }
        set master [lindex [dict get $insts_before $name] 0]
        set new_master [[$inst getMaster] getName]
        if {[regsub {_(L|R|SL)$} $master {}] ne [regsub {_(L|R|SL)$} $new_master {}]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr undone
        }
    }

    # The repair estimated the nets of the cells that it swapped, so the SPEF
    # is read again. The swaps keep every pin, so it still fits.
    read_extracted $::env(RESULTS_DIR)/6_final.spef
    report_eco setup_swapped

    # HOLD SWAPS
    # The cells of a path under the hold margin at either corner, the launch
    # and capture flops included, are tried one flavour slower (SL to L, L to
    # R). A flop-to-SI hop has no cell between, so its launch flop is the
    # candidate that counts: RVT delays its QN by 7 to 9 ps at FF.
    # Per endpoint the candidate that gains most is kept if every pin of the
    # cell keeps the setup margin, no setup slack on the cell's nets drops
    # under the margin or further under it, and its nets break no new slew or
    # load limit. Otherwise the next best is checked. Rounds go on until no
    # swap is kept.
    # Other pins on the cell's nets may lose hold slack under the margin, as
    # long as none loses more there than the endpoint gains toward the margin,
    # no pin at or above zero goes under it, and no pin under zero loses more
    # than 0.1 ps over the whole repair. A slower scan flop needs up to 2 ps
    # more hold at its own SI, and it loads its clock leaf a little more,
    # which moves every flop on the leaf by about 0.02 ps. Without this
    # allowance the flops of a scan chain or a register bank block each
    # other's swaps.
    # Synchronizer stages keep their flavour, because a slower flop resolves
    # metastability more slowly.
    proc slower_master {master} {
        set name [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} [$master getName]]
        if {$name eq [$master getName]} { return NULL }
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { return NULL }
        }
        return [[ord::get_db] findMaster $name]
    }

    proc cell_nets {cell} {
        return [lsort -unique [get_nets -quiet -of_objects [get_pins -of_objects $cell]]]
    }

    proc nearby_pins {cell} {
        set cells [lsort -unique [get_cells -quiet -of_objects [get_pins -quiet -of_objects [cell_nets $cell]]]]
        return [get_pins -quiet -of_objects $cells]
    }

    proc pin_slacks {pins} {
        set slacks {}
        foreach pin $pins {
            lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
        }
        return $slacks
    }

    proc margins_kept {cell pins before benefit} {
        set setup_margin $::env(ECO_SETUP_MARGIN_PS)
        set hold_margin $::env(ECO_HOLD_MARGIN_PS)
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin slack_max] < $setup_margin} { return 0 }
        }
        set cost 0
        set charged {}
        foreach pin $pins {setup hold} $before {
            if {[get_property $pin slack_max] < min($setup, $setup_margin) - 0.001} { return 0 }
            set after [get_property $pin slack_min]
            set loss [expr {min($hold, $hold_margin) - $after}]
            if {$loss <= 0.001} continue
            if {$hold >= 0 && $after < 0} { return 0 }
            if {$hold < 0} {
                set total $loss
                if {[dict exists $::hold_charged $pin]} {
                    set total [expr {$total + [dict get $::hold_charged $pin]}]
                }
                if {$total > 0.1} { return 0 }
                lappend charged $pin $total
            }
            set cost [expr {max($cost, $loss)}]
        }
        if {$cost >= $benefit} { return 0 }
        set ::hold_charged [dict merge $::hold_charged $charged]
        return 1
    }

    proc limit_violations {cell} {
        set count 0
        foreach net [cell_nets $cell] {
            sta::redirect_string_begin
            report_check_types -max_slew -max_capacitance -violators -net $net
            incr count [regexp -all {VIOLATED} [sta::redirect_string_end]]
        }
        return $count
    }

    set hold_margin $::env(ECO_HOLD_MARGIN_PS)
    set hold_charged [dict create]
    set synchronizers [sync_paths]
    set round 0
    while {1} {
        incr round
        set rejected [dict create]
        set targets {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
            set cells {}
            foreach point [get_property $path_end points] {
                set cell [[get_property $point pin] instance]
                if {[$cell liberty_cell] ne "NULL" && $cell ni $cells} { lappend cells $cell }
            }
            lappend targets [list [get_property $path_end endpoint] $cells]
        }

        set kept 0
        foreach target $targets {
            lassign $target endpoint cells
            set slack [get_property $endpoint slack_min]
            if {$slack >= $hold_margin} continue

            set trials {}
            foreach cell $cells {
                set inst [sta::sta_to_db_inst $cell]
                set master [$inst getMaster]
                set slower [slower_master $master]
                if {$slower eq "NULL" || [$inst isDoNotTouch] || [is_sync_instance $inst $synchronizers]} continue
                if {[dict exists $rejected [$inst getName]/[$slower getName]]} continue
                $inst swapMaster $slower
                set gain [expr {[get_property $endpoint slack_min] - $slack}]
                $inst swapMaster $master
                if {$gain > 0.01} { lappend trials [list $gain $cell $inst $master $slower] }
            }

            foreach trial [lsort -real -decreasing -index 0 $trials] {
                lassign $trial gain cell inst master slower
                set pins [nearby_pins $cell]
                set before [pin_slacks $pins]
                set violations [limit_violations $cell]
                $inst swapMaster $slower
                set benefit [expr {min($gain, $hold_margin - $slack)}]
                if {[limit_violations $cell] <= $violations && [margins_kept $cell $pins $before $benefit]} {
                    puts [format "ECO_HOLD_SWAP %s %s %s gain_ps=%.3f endpoint=%s" [$inst getName] [$master getName] \
                        [$slower getName] $gain [get_full_name $endpoint]]
                    incr kept
                    break
                }
                $inst swapMaster $master
                dict set rejected [$inst getName]/[$slower getName] 1
            }
        }
        puts "ECO_HOLD round=$round endpoints=[llength $targets] swaps=$kept"
        if {!$kept} break
    }

    set swaps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [lindex [dict get $insts_before $name] 0]
        set new_master [[$inst getMaster] getName]
        if {$master ne $new_master} { lappend swaps [list $name $master $new_master] }
    }
    file mkdir $::env(ECO_OUT)
    set stream [open $::env(ECO_OUT)/swaps.txt w]
    foreach swap $swaps { puts $stream $swap }
    close $stream
    puts "ECO_SWAP cells=[llength $swaps] sizings_undone=$undone"

    # Read again for figures that sign-off can repeat.
    read_extracted $::env(RESULTS_DIR)/6_final.spef
    report_eco swapped
    report_check_types -max_slew -max_capacitance -violators
    report_endpoints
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
read_extracted $::env(ECO_OUT)/eco.spef
report_eco after
report_endpoints
