source $::env(FLOW_DIR)/flow_util.tcl

source $::env(PROJECT_DIR)/scripts/scan_util.tcl

# CHAINS
# Each chain is walked from its input buffer to its output buffer. Every scan
# flop must lie on exactly one chain, with one clock along it, and no chain
# may end on a synchronizer.
set block [ord::get_db_block]
set sync [sync_paths]
set total 0
set spares_on_chains 0
set seen [dict create]
for {set k 0} {[$block findInst scan_input_$k] ne "NULL"} {incr k} {
    set net [[[$block findInst scan_input_$k] findITerm Y] getNet]
    set clock ""
    set length 0
    set last ""
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            utl::error FLW 915 "Scan chain $k forks or breaks after [expr {$last eq "" ? "its input" : [$last getName]}]: [llength $next] scan loads"
        }
        set inst [lindex $next 0]
        if {[string match scan_output_* [$inst getName]]} {
            if {[$inst getName] ne "scan_output_$k"} {
                utl::error FLW 916 "Scan chain $k reaches [$inst getName]"
            }
            break
        }
        if {[dict exists $seen [$inst getName]]} {
            utl::error FLW 917 "[$inst getName] lies on two chains"
        }
        dict set seen [$inst getName] $k
        set root [scan_clock_root $inst]
        if {$clock eq ""} { set clock $root }
        if {$root ne $clock} {
            utl::error FLW 918 "Scan chain $k mixes $clock and $root at [$inst getName]"
        }
        incr length
        if {[string match spare_* [$inst getName]]} { incr spares_on_chains }
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$last eq "" || [is_sync_instance $last $sync]} {
        utl::error FLW 919 "Scan chain $k is empty or ends on a synchronizer"
    }
    puts "SCAN_CHECK chain=$k clock=$clock length=$length"
    incr total $length
}

# Unused spare flops stay off the chains.
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr flops }
}
# Spare flops that a metal-only change put to use are on chains as well.
if {$total - $spares_on_chains != $flops} {
    utl::error FLW 921 "[expr {$flops - $total + $spares_on_chains}] of $flops scan flops lie on no chain"
}
puts "SCAN_CHECK chains=$k flops=$total spares_on_chains=$spares_on_chains"
