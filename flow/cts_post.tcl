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

proc latency_ps {pin_name scene} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    dict for {clock scenes} [::clock_arrival::at_vertex $vertex rise] {
        if {[dict exists $scenes $scene]} { return [expr {[dict get $scenes $scene] * 1e12}] }
    }
    return ""
}

proc mean_register_latency_ps {clock scene} {
    set total 0.0
    set count 0
    dict for {pin scenes} [dict get [::clock_arrival::latencies] $clock] {
        if {![dict exists $scenes $scene]} continue
        set total [expr {$total + [dict get $scenes $scene]}]
        incr count
    }
    return [expr {$total / max(1, $count) * 1e12}]
}

# SRAM CLOCK BRANCH
# Each SRAM gets a buffer of its own beside its clock pin, because the pin
# loads 25 fF and would slow a shared tree net. The buffer's input goes onto
# the buffer net of the SRAM's own tree whose arrival at FF, plus the branch,
# lies closest to SRAM_CLOCK_LEAD_PS ahead of the mean register arrival,
# preferring nearby drivers. Only nets behind buffers qualify, never a gated
# branch.
proc best_tree_net {root_name pin_box target {scene fast} {wire_ps_per_um 0.0}} {
    set block [ord::get_db_block]
    set best ""
    set best_score 1e9
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            if {[string match *_clock_buffer [$driver getName]]} continue
            set next [[$driver findITerm Y] getNet]
            if {$next eq "NULL"} continue
            lappend pending $next
            set arrival [latency_ps [$driver getName]/Y $scene]
            if {$arrival eq ""} continue
            lassign [$driver getLocation] x y
            set distance [dbu_to_um [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
            set score [expr {abs($arrival + $wire_ps_per_um * $distance - $target) + 0.3 * $distance}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $next $arrival $distance]
            }
        }
    }
    return $best
}

# CLOCK GATE BALANCE
# The tree builder balances the registers behind the clock gates against the
# free registers only by levels. Each gate's clock input moves to the buffer
# net of the free tree whose arrival at SS, plus the gate's own subtree, lies
# closest to the free registers' mean arrival. The second pass corrects each
# gate by the subtree delay that the first one measured.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc gate_arrivals {} {
    set free {}
    set gated [dict create]
    dict for {pin scenes} [dict get [::clock_arrival::latencies] clk_core] {
        if {![dict exists $scenes slow]} continue
        set arrival [expr {[dict get $scenes slow] * 1e12}]
        set gate [clock_gate_of [sta::sta_to_db_inst [$pin instance]]]
        if {$gate eq ""} {
            lappend free $arrival
        } else {
            dict lappend gated [$gate getName] $arrival
        }
    }
    return [list $free $gated]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

set clock_root [[[$block findBTerm clk_core] getNet] getName]
set ::gate_tolerance_ps 8.0
foreach pass {1 2} {
    estimate_parasitics -placement
    lassign [gate_arrivals] free gated
    set free_mean [mean_of $free]
    set spread {}
    dict for {gate arrivals} $gated {
        lappend spread [expr {[mean_of $arrivals] - $free_mean}]
    }
    set spread [lsort -real $spread]
    puts [format "GATE_BALANCE pass %d free_mean_ss_ps=%.1f gates=%d gated_offset_ps min=%.1f max=%.1f" \
        $pass $free_mean [dict size $gated] [lindex $spread 0] [lindex $spread end]]
    set moved 0
    dict for {gate arrivals} $gated {
        if {abs([mean_of $arrivals] - $free_mean) < $::gate_tolerance_ps} continue
        set inst [$block findInst $gate]
        set input [$inst findITerm CLK]
        set subtree [expr {[mean_of $arrivals] - [latency_ps $gate/CLK slow]}]
        set target [expr {$free_mean - $subtree}]
        set best [best_tree_net $clock_root [$input getBBox] $target slow 0.15]
        if {$best eq ""} {
            utl::error FLW 921 "No clock buffer net found for $gate"
        }
        set net [lindex $best 0]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            incr moved
        }
    }
    puts "GATE_BALANCE pass $pass moved $moved gates"
}
estimate_parasitics -placement
lassign [gate_arrivals] free gated
set free_mean [mean_of $free]
set spread {}
dict for {gate arrivals} $gated { lappend spread [expr {[mean_of $arrivals] - $free_mean}] }
set spread [lsort -real $spread]
puts [format "GATE_BALANCE result free_mean_ss_ps=%.1f gated_offset_ps min=%.1f max=%.1f" \
    $free_mean [lindex $spread 0] [lindex $spread end]]

# Tree buffers that fed only moved gates
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
}
puts "GATE_BALANCE removed $removed clock buffers left without loads"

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
        set best [best_tree_net $root_name $pin_box $target]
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
