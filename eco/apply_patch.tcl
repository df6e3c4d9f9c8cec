source $::env(FLOW_DIR)/flow_util.tcl
source $::env(PROJECT_DIR)/scripts/scan_util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
file mkdir $::env(ECO_OUT)

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PLAN
set cuts [dict create]
set ends [dict create]
set states [dict create]
set gates {}
set stream [open $::env(ECO_PLAN)]
while {[gets $stream line] >= 0} {
    set fields [lassign $line kind port]
    switch -- $kind {
        cut { dict set cuts $port $fields }
        end { dict set ends $port $fields }
        state { dict set states $port [lindex $fields 0] }
        gate { lappend gates [list $port {*}$fields] }
        default { utl::error FLW 970 "Unknown plan line: $line" }
    }
}
close $stream

# CUT NETS
# Each by the first of its pins that the layout still has.
set nets [dict create]
set anchors [dict create]
dict for {port choices} $cuts {
    foreach choice $choices {
        lassign $choice how inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        dict set nets $port $net
        dict set anchors $port [location $inst]
        break
    }
    if {![dict exists $nets $port]} { utl::error FLW 971 "No pin of the layout carries $port: $choices" }
    puts "ECO_CUT $port [[dict get $nets $port] getName]"
}

# SPARES
# A spare is free while every input is on its group's tie net.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set tie [$block findNet [regsub {^(spare_g[0-9]+)_.*$} [$inst getName] {\1}]_low]
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set unused 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} { set unused 0 }
    }
    if {$unused} { dict lappend free [[$inst getMaster] getName] $inst }
}

proc take_spare {master point} {
    set best ""
    set best_distance 1e18
    foreach inst [dict get $::free $master] {
        lassign [location $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 972 "No free spare $master" }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    puts [format "ECO_SPARE %s %s %.1f um from its aim" [$best getName] $master [dbu_to_um $best_distance]]
    return $best
}

# The register bank's ungated control flops give the new flops their clock,
# scan enable and place in the chain.
# The flop is named by its register; Yosys appends the flop kind after a '$'.
set reference NULL
foreach inst [$block getInsts] {
    if {[string match "$::env(ECO_CLOCK_REFERENCE)\$*" [$inst getName]]} { set reference $inst }
}
if {$reference eq "NULL"} { utl::error FLW 973 "No reference flop $::env(ECO_CLOCK_REFERENCE)" }
set clock_net [[$reference findITerm CLK] getNet]
if {[scan_clock_root $reference] ne "clk_core"} { utl::error FLW 974 "The reference flop is not clocked from clk_core" }
set net $clock_net
for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} { utl::error FLW 975 "A clock gate drives [$net getName]" }
    set net [[$driver findITerm A] getNet]
}
puts "ECO_CLOCK net=[$clock_net getName] root=clk_core gates=0 depth=$depth"

# NEW REGISTERS
set new_flops [dict create]
dict for {port fields} $ends {
    lassign $fields kind name
    if {$kind ne "new_register"} continue
    set flop [take_spare SDFHx1_ASAP7_75t_L [location $reference]]
    dict set new_flops $name $flop
}
dict for {port name} $states {
    set flop [dict get $new_flops $name]
    dict set anchors $port [location $flop]
}

# GATES
# Placed in order of their inputs, each on the free spare of its kind
# nearest the mean place of what it connects to.
set placed [dict create]
set remaining $gates
while {[llength $remaining]} {
    set next {}
    set progress 0
    foreach gate $remaining {
        set pins [lassign $gate name master]
        set points {}
        set ready 1
        foreach pin $pins {
            lassign $pin pin_name signal
            if {$pin_name eq "Y"} continue
            if {[dict exists $anchors $signal]} {
                lappend points [dict get $anchors $signal]
            } else {
                set ready 0
            }
        }
        if {!$ready} {
            lappend next $gate
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        set inst [take_spare $master $point]
        dict set placed $name $inst
        foreach pin $pins {
            lassign $pin pin_name signal
            if {$pin_name eq "Y"} { dict set anchors $signal [location $inst] }
        }
        incr progress
    }
    if {!$progress} { utl::error FLW 976 "Gates without placed inputs: $next" }
    set remaining $next
}

# CONNECTIONS
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

proc signal_net {signal} {
    if {[dict exists $::nets $signal]} { return [dict get $::nets $signal] }
    set net [[ord::get_db_block] findNet eco_irq_$signal]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] eco_irq_$signal]
        dict set ::nets $signal $net
    }
    return $net
}

proc rewire {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        touch $net
    }
}

dict for {name inst} $placed {
    set gate [lsearch -inline -index 0 $gates $name]
    foreach pin [lrange $gate 2 end] {
        lassign $pin pin_name signal
        rewire [$inst findITerm $pin_name] [signal_net $signal]
    }
}

dict for {port name} $states {
    rewire [[dict get $new_flops $name] findITerm QN] [signal_net $port]
}

dict for {port fields} $ends {
    lassign $fields kind name
    switch -- $kind {
        register {
            rewire [[$block findInst $name] findITerm D] [signal_net $port]
        }
        new_register {
            set flop [dict get $new_flops $name]
            rewire [$flop findITerm D] [signal_net $port]
            rewire [$flop findITerm CLK] $clock_net
            rewire [$flop findITerm SE] [[$reference findITerm SE] getNet]
        }
        output {
            # The port's buffer takes its input from the patch.
            set port_net [[$block findBTerm $name] getNet]
            set driver ""
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                utl::error FLW 977 "Port $name has no port buffer"
            }
            rewire [$driver findITerm A] [signal_net $port]
        }
    }
}

# SCAN
# The new flops join the chain right after the reference flop: the flop
# that followed it now follows the last new one.
set successor [lindex [scan_loads [[$reference findITerm QN] getNet]] 0]
if {$successor eq ""} { utl::error FLW 978 "The reference flop has no successor on its chain" }
set successor_pin [expr {[string match SDF* [[$successor getMaster] getName]] ? "SI" : "A"}]
set successor_iterm [$successor findITerm $successor_pin]
set chain_net [$successor_iterm getNet]
foreach name [lsort [dict keys $new_flops]] {
    set flop [dict get $new_flops $name]
    rewire [$flop findITerm SI] $chain_net
    set chain_net [[$flop findITerm QN] getNet]
}
rewire $successor_iterm $chain_net
puts "ECO_SCAN after=[$reference getName] before=[$successor getName] flops=[dict size $new_flops]"

foreach inst [concat [dict values $placed] [dict values $new_flops]] {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
puts "ECO_PATCH gates=[dict size $placed] flops=[dict size $new_flops] nets_touched=[dict size $touched]"

# A dry run on an unrouted database stops here, with estimated wires.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    estimate_parasitics -placement
    report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst [dict values $placed] {$inst getName}]]] \
        -group_path_count 3 -format end -digits 3
    report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap inst [dict values $placed] {$inst getName}]]] \
        -group_path_count 3 -format end -digits 3
    write_db $::env(ECO_OUT)/dry_run.odb
    exit
}

# ROUTE
# Only the touched nets lose their wires, and they are routed in a scratch
# session in which every other wire is fixed metal (eco/def_hold.py hold,
# eco/route_scratch.tcl). Their new wires are then encoded into this
# database, so that the cells, the fill and every other wire stay as they
# were.
source $::env(PROJECT_DIR)/eco/scratch_route.tcl
set touched [scratch_route $touched $::env(ECO_OUT)/route]
check_placement

file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
set stream [open $::env(ECO_OUT)/spares_used.txt w]
foreach inst [concat [dict values $placed] [dict values $new_flops]] { puts $stream [$inst getName] }
close $stream
set stream [open $::env(ECO_OUT)/nets_touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $stream $name }
close $stream

# TIMING AFTER THE CHANGE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT)/eco_irq.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/eco_irq.spef
}
set ::clock_tree_built 1
read_sdc $::env(CARDINAL_SDC)
set_propagated_clock [all_clocks]
puts [format "ECO_TIMING stage=after setup_wns_ps=%.3f hold_wns_ps=%.3f" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set patch_pins {}
foreach inst [concat [dict values $placed] [dict values $new_flops]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend patch_pins [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
report_checks -path_delay max -through [get_pins $patch_pins] -group_path_count 5 -format end -digits 3
report_checks -path_delay min -through [get_pins $patch_pins] -group_path_count 5 -format end -digits 3
report_checks -path_delay min -to [get_pins -of_objects [get_cells [lmap inst [dict values $new_flops] {$inst getName}]]] \
    -group_path_count 5 -format end -digits 3
