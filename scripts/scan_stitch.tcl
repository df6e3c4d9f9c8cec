source $::env(FLOW_DIR)/flow_util.tcl
source $::env(PROJECT_DIR)/scripts/scan_util.tcl

set ::scan_block [ord::get_db_block]
set ::scan_chains 8
set ::scan_band [um_to_dbu 2.16]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {name} {
    set box [[$::scan_block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER BY LOCATION
# Flops are taken in horizontal bands, alternating direction from band to
# band. Records are {inst x y}.
proc snake {records upward} {
    set bands [dict create]
    foreach record $records {
        dict lappend bands [expr {[lindex $record 2] / $::scan_band}] $record
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set band [lsort -integer -index 1 [dict get $bands $key]]
        if {!$east} { set band [lreverse $band] }
        lappend order {*}$band
        set east [expr {!$east}]
    }
    return $order
}

# A chain runs up the half of its area nearer its scan input and back down
# the other half, so that both ends lie near the south edge.
proc chain_order {records input_x} {
    set records [lsort -integer -index 1 $records]
    set half [expr {[llength $records] / 2}]
    set west [lrange $records 0 [expr {$half - 1}]]
    set east [lrange $records $half end]
    set middle [lindex $records $half 1]
    if {$input_x <= $middle} {
        return [concat [snake $west 1] [snake $east 0]]
    }
    return [concat [snake $east 1] [snake $west 0]]
}

# FLOPS BY CLOCK
set sync [sync_paths]
set flops [dict create clk_core {} clk_reg {}]
foreach inst [$::scan_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[is_sync_instance $inst $sync]} {
        utl::error FLW 910 "Synchronizer flop [$inst getName] is a scan flop"
    }
    set clock [scan_clock_root $inst]
    if {![dict exists $flops $clock]} {
        utl::error FLW 911 "Scan flop [$inst getName] has clock '$clock'"
    }
    dict lappend flops $clock [list $inst {*}[centre $inst]]
}

# CHAIN AREAS
# Chain 7 takes the clk_reg flops. The clk_core flops are cut into seven
# strips of equal count from west to east, and the strips go to chains 0 to 6
# in the order of their scan inputs along the south edge.
set members [dict create 7 [dict get $flops clk_reg]]
set core_flops [lsort -integer -index 1 [dict get $flops clk_core]]
set strips [expr {$::scan_chains - 1}]
set inputs {}
for {set k 0} {$k < $strips} {incr k} {
    lappend inputs [list $k [lindex [pin_centre scan_in\[$k\]] 0]]
}
set count [llength $core_flops]
set strip 0
foreach entry [lsort -integer -index 1 $inputs] {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    dict set members [lindex $entry 0] [lrange $core_flops $first $last]
    incr strip
}

# STITCH
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$::scan_block getCoreArea]
proc place_near {inst point core} {
    lassign $point x y
    set x [expr {max([$core xMin], min([$core xMax] - 1000, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

for {set k 0} {$k < $::scan_chains} {incr k} {
    set input_port [$::scan_block findBTerm scan_in\[$k\]]
    set output_port [$::scan_block findBTerm scan_out\[$k\]]
    set order [chain_order [dict get $members $k] [lindex [pin_centre scan_in\[$k\]] 0]]
    if {[llength $order] == 0} {
        utl::error FLW 912 "Scan chain $k has no flops"
    }

    # The RTL ties scan_out low. The tie cell goes, and a buffer at the port
    # drives it from the last flop.
    set output_net [$output_port getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            utl::error FLW 913 "scan_out\[$k\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }

    set input_buffer [odb::dbInst_create $::scan_block $buffer scan_input_$k]
    set chain_net [odb::dbNet_create $::scan_block scan_chain_${k}_in]
    [$input_buffer findITerm A] connect [$input_port getNet]
    [$input_buffer findITerm Y] connect $chain_net
    place_near $input_buffer [pin_centre scan_in\[$k\]] $core

    set length 0
    set previous ""
    foreach record $order {
        lassign $record inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $chain_net
        if {$previous ne ""} {
            incr length [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
        }
        set qn [$inst findITerm QN]
        set chain_net [$qn getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $::scan_block [$inst getName]_scan_out]
            $qn connect $chain_net
        }
        set previous $record
    }

    set output_buffer [odb::dbInst_create $::scan_block $buffer scan_output_$k]
    [$output_buffer findITerm A] connect $chain_net
    [$output_buffer findITerm Y] connect $output_net
    place_near $output_buffer [pin_centre scan_out\[$k\]] $core

    set first [lindex $order 0 0]
    set last [lindex $order end 0]
    if {[is_sync_instance $last $sync]} {
        utl::error FLW 914 "Scan chain $k ends on synchronizer [$last getName]"
    }
    set clock [scan_clock_root $first]
    puts [format "SCAN_CHAIN %d clock=%s length=%d wire_um=%.0f first=%s last=%s" \
        $k $clock [llength $order] [dbu_to_um $length] [$first getName] [$last getName]]
}

source $::env(PROJECT_DIR)/scripts/check_scan_chains.tcl
