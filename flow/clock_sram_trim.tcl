# SRAM CLOCK TRIM
# The branch pick above weighs distance, so a far SRAM can land on a net that
# is early and a near one on a net that is late: on release 1.1's routed
# block goal node 0 and start node 1 lead the register mean by 58 to 60 ps at
# FF and the obstacle macro by 22 ps, against SRAM_CLOCK_LEAD_PS (40). Each
# SRAM whose lead at FF lies more than the tolerance from that aim is
# trimmed, in up to three passes: an early one gets a delay buffer in front
# of its branch buffer; a late one, in the first pass only, moves to the net
# that best gives the aim with a tenth of the usual distance weight, if that
# net lies within 30 um.
set trim_tolerance_ps 8.0
set trim_reach_um 30.0
set trim_delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set trim_delays 0

proc sram_branch {inst_name} {
    set block [ord::get_db_block]
    return [$block findInst [string map {/ _} $inst_name]_clock_buffer]
}

foreach pass {1 2 3 4} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean_fast [mean_register_latency_ps clk_core fast]
    set moved 0
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name root_name
        set clock_ps [latency_ps $inst_name/clk fast]
        set lead_now [expr {$mean_fast - $clock_ps}]
        puts [format "SRAM_TRIM pass %d %s lead_ff_ps=%.1f" $pass $inst_name $lead_now]
        if {$pass == 4} continue
        set branch [sram_branch $inst_name]
        set input [$branch findITerm A]
        if {$lead_now > $lead + $trim_tolerance_ps} {
            set net [$input getNet]
            set delay [odb::dbInst_create $block $trim_delay_cell sram_clock_delay_$trim_delays]
            set delay_net [odb::dbNet_create $block sram_clock_delay_${trim_delays}_net]
            $delay_net setSigType CLOCK
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delay_net
            $input disconnect
            $input connect $delay_net
            lassign [$branch getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            incr trim_delays
            incr moved
        } elseif {$lead_now < $lead - $trim_tolerance_ps && $pass == 1} {
            set branch_ps [expr {$clock_ps - [latency_ps [$branch getName]/A fast]}]
            set target [expr {$mean_fast - $lead - $branch_ps}]
            set found [best_tree_net $root_name [$input getBBox] $target fast 0.1 0.03]
            if {$found eq ""} continue
            lassign $found net arrival distance
            # A far net is an upper net of the tree: the branch's wire would
            # load it and move every register below it (tried: 75 and 110 um,
            # 12 ps more skew).
            if {$net eq [$input getNet] || $distance > $trim_reach_um} continue
            $input disconnect
            $input connect $net
            puts [format "SRAM_TRIM %s net=%s driver_arrival_ff_ps=%.1f distance_um=%.1f" \
                $inst_name [$net getName] $arrival $distance]
            incr moved
        }
    }
    if {$pass < 4} {
        detailed_placement
        global_connect
        puts "SRAM_TRIM pass $pass changed $moved branches"
    }
}
puts "SRAM_TRIM result delay_buffers=$trim_delays"
