source $::env(FLOW_DIR)/flow_util.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the clocks are propagated, so that every port
# budget counts from the mean clock arrival at the registers. Wires must be
# estimated first, or the reference register is picked from cell delays alone
# (7.7 ps late at FF on the routed block).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(CARDINAL_SDC)

set block [ord::get_db_block]

source $::env(FLOW_DIR)/clock_util.tcl

source $::env(FLOW_DIR)/clock_gate_balance.tcl

# SRAM CLOCK BRANCH
# Each SRAM gets a buffer of its own beside its clock pin, because the pin
# loads 25 fF and would slow a shared tree net. The buffer's input goes onto
# the buffer net of the SRAM's own tree whose arrival at FF, plus the branch,
# lies closest to SRAM_CLOCK_LEAD_PS ahead of the mean register arrival,
# preferring nearby drivers. Only nets behind buffers qualify, never a gated
# branch.
set mean_fast [mean_register_latency_ps clk_core fast]
set lead $::env(SRAM_CLOCK_LEAD_PS)
puts [format "SRAM_CLOCK register mean at FF %.1f ps, lead %.1f ps" $mean_fast $lead]
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The first pass assumes 15 ps for the branch, and the second corrects each
# SRAM by the branch delay that the first one measured.
set branch_ps [dict create]
set driver_ps [dict create]
foreach entry $::sram_clock_pins {
    dict set branch_ps [lindex $entry 0] 15.0
}
foreach pass {1 2} {
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name root_name
        set inst [$block findInst $inst_name]
        set pin_box [[$inst findITerm clk] getBBox]
        set target [expr {$mean_fast - $lead - [dict get $branch_ps $inst_name]}]
        set best [best_tree_net $root_name $pin_box $target fast 0.1]
        if {$best eq ""} {
            utl::error FLW 920 "No clock buffer net found for $inst_name"
        }
        lassign $best net arrival distance
        set name [string map {/ _} $inst_name]_clock
        set branch [$block findInst ${name}_buffer]
        if {$branch eq "NULL"} {
            set branch [odb::dbInst_create $block $clock_buffer ${name}_buffer]
            set branch_net [odb::dbNet_create $block $name]
            $branch_net setSigType CLOCK
            [$branch findITerm Y] connect $branch_net
            [$inst findITerm clk] connect $branch_net
            $branch setLocation [$pin_box xMin] [$pin_box yMin]
            $branch setPlacementStatus PLACED
        }
        set input [$branch findITerm A]
        $input disconnect
        $input connect $net
        dict set driver_ps $inst_name $arrival
        puts [format "SRAM_CLOCK pass %d %s net=%s driver_arrival_ff_ps=%.1f distance_um=%.1f" \
            $pass $inst_name [$net getName] $arrival $distance]
    }
    if {$pass == 1} {
        detailed_placement
        global_connect
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach entry $::sram_clock_pins {
        set inst_name [lindex $entry 0]
        dict set branch_ps $inst_name [expr {[latency_ps $inst_name/clk fast] - [dict get $driver_ps $inst_name]}]
    }
}

# With SRAM_CLOCK_TRIM set, SRAM branches far from the lead are trimmed.
if {$::env(SRAM_CLOCK_TRIM)} {
    source $::env(FLOW_DIR)/clock_sram_trim.tcl
}

# With CLOCK_LATE_REPAIR set, late free leaves get drivers of their own. The
# leaves are balanced last, on the loads that the gates, SRAM branches and any
# new drivers leave on the tree.
if {$::env(CLOCK_LATE_REPAIR)} {
    source $::env(FLOW_DIR)/clock_late_leaves.tcl
}
source $::env(FLOW_DIR)/clock_leaf_balance.tcl

# CLOCKED TIMING BEFORE REPAIR
report_checks -path_delay max -scenes slow -format full_clock_expanded

# MACRO INPUT HOLD BEFORE REPAIR
# Review item W1: the SRAMs' early clock against their 50 ps input hold at FF.
set macro_inputs {}
foreach entry $::sram_clock_pins {
    set inst_name [lindex $entry 0]
    set clock_ps [latency_ps $inst_name/clk fast]
    puts [format "W1 %s clock_ff_ps=%.1f register_mean_ff_ps=%.1f early_ps=%.1f" \
        $inst_name $clock_ps $mean_fast [expr {$mean_fast - $clock_ps}]]
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend macro_inputs $inst_name/[[$iterm getMTerm] getName]
        }
    }
}
set macro_pins [get_pins $macro_inputs]
set worst [lindex [find_timing_paths -path_delay min -scenes fast -to $macro_pins] 0]
puts [format "W1 worst macro input hold at FF before repair: %.1f ps" [sta::time_sta_ui [$worst slack]]]
report_checks -path_delay min -scenes fast -to $macro_pins -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -to $macro_pins

source $::env(PROJECT_DIR)/scripts/scan_reorder.tcl

# TIMING REPAIR
# The gates and SRAMs have moved on the tree, so the port budgets are read again.
estimate_parasitics -placement
read_sdc $::env(CARDINAL_SDC)
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
puts [format "W1 worst macro input hold at FF after repair: %.1f ps" \
    [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes fast -to $macro_pins] 0] slack]]]
