# The route of some nets in a scratch session with every other wire held as
# fixed metal, shared by the metal-only change (eco/apply_patch.tcl) and the
# base's reroute stage (flow/reroute.tcl). The procedure removes the wires of
# the touched nets, writes the layout as DEF, turns every other routed net
# into fixed shapes (eco/def_hold.py hold), routes the touched nets in a
# session of their own (eco/route_scratch.tcl) and encodes their new wires
# into this session's database (eco/def_hold.py encode). Cells, fill and
# every other wire stay as they were.
#
# The router does not report every corner spacing that a fresh check of its
# wires finds. So the result is checked afresh by the router's rule checker
# over the touched nets' region, in a session of its own (scratch_check,
# eco/check_scratch.tcl), since a checker that has run once in a session
# keeps the layout that it first read. A corner spacing on a touched net is
# mended by lengthening its line end past the other shape's corner
# (eco/def_hold.py extend), which leaves every other wire as it is; for any
# other marker, every net that it names beside a touched one, held nets
# included, loses its wire and is routed again with the touched nets. At
# most three rounds; what is left is named, and sign-off judges it.

proc find_net_by_marker {name} {
    set block [ord::get_db_block]
    set plain [string map {\\ ""} $name]
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return NULL
}

# The touched nets' region: the box of their pins, grown by 5 um for wires
# that detour, in database units.
proc touched_region {touched} {
    set block [ord::get_db_block]
    set region {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set boxes {}
        foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
        foreach box $boxes {
            if {$box eq "NULL" || $box eq ""} continue
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$region eq ""} {
                set region $corners
            } else {
                lassign $region x0 y0 x1 y1
                set region [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                    [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
            }
        }
    }
    if {$region eq ""} { utl::error FLW 981 "The touched nets have no pins or wires to check" }
    set grow [expr {5 * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    lassign $region x0 y0 x1 y1
    return [list [expr {max([$die xMin], $x0 - $grow)}] [expr {max([$die yMin], $y0 - $grow)}] \
        [expr {min([$die xMax], $x1 + $grow)}] [expr {min([$die yMax], $y1 + $grow)}]]
}

# The router's checker run afresh on this session's database over the
# touched nets' region, in a session of its own (eco/check_scratch.tcl).
# Returns the markers that name a touched net, each as
# {type layer {x0 y0 x1 y1} names} with the box in microns.
proc scratch_check {touched file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [touched_region $touched]
    set box [lmap value $region {expr {double($value) / $dbu}}]
    set base [file rootname $file]
    write_db $base.odb
    set ::env(CHECK_DB) $base.odb
    set ::env(CHECK_BOX) $region
    set ::env(CHECK_REPORT) $file
    set ::env(CHECK_THREADS) $::env(NUM_CORES)
    file delete -force $file
    if {[catch {exec openroad -no_init -no_splash -exit $::env(PROJECT_DIR)/eco/check_scratch.tcl \
            > $base.log 2>@1} message]} {
        utl::error FLW 982 "The rule check failed ($base.log): $message"
    }
    set stream [open $base.log]
    set log [read $stream]
    close $stream
    if {![regexp -line {^ECO_CHECK_COUNT (\d+)$} $log - count]} { utl::error FLW 984 "The rule check gave no count ($base.log)" }
    file delete $base.odb
    set report ""
    if {[file exists $file]} {
        set stream [open $file]
        set report [read $stream]
        close $stream
    } elseif {$count} {
        utl::error FLW 985 "The rule check found $count markers and wrote no report $file"
    }
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)}
    set all [regexp -all -line {^\s*violation type} $report]
    set read 0
    set markers {}
    foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $report] {
        incr read
        set names {}
        set near_touched 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [find_net_by_marker [string range $source 4 end]]
            if {$net eq "NULL"} continue
            lappend names [$net getName]
            if {[dict exists $touched [$net getName]]} { set near_touched 1 }
        }
        if {$near_touched} { lappend markers [list [string trim $type] $layer [list $x0 $y0 $x1 $y1] $names] }
    }
    if {$read != $all || $all != $count} { utl::error FLW 983 "Read $read of $all markers in $file, of $count found" }
    puts [format "ECO_CHECK region=(%.2f %.2f) - (%.2f %.2f) um markers=%d on_touched_nets=%d" {*}$box $all [llength $markers]]
    foreach marker $markers {
        lassign $marker type layer corners names
        puts "ECO_CHECK marker $type $layer ($corners) um: [join $names { and }]"
    }
    return $markers
}

# TOUCHED is a dict whose keys are net names. Returns it with the held nets
# that the route had to release.
proc scratch_route {touched scratch} {
    set block [ord::get_db_block]
    set removed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "ECO_NETS touched=[dict size $touched] wires_removed=$removed"
    file mkdir $scratch
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
        [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
    set dbu [$block getDbUnitsPerMicron]
    set touched [scratch_route_once $touched $scratch 1]
    for {set check 1} {1} {incr check} {
        set markers [scratch_check $touched $scratch/eco_check_$check.rpt]
        if {![llength $markers]} break
        if {$check > 3} {
            puts "ECO_CHECK left [llength $markers] markers on touched nets after [expr {$check - 1}] rounds of repair; sign-off judges them"
            break
        }
        # A corner spacing: the touched net's line end there is lengthened
        # past the other shape's corner (eco/def_hold.py extend).
        set stream [open $scratch/markers_$check.txt w]
        set extended {}
        set others {}
        foreach marker $markers {
            lassign $marker type layer corners names
            set mine [lsearch -all -inline -not -exact [lmap name $names {expr {[dict exists $touched $name] ? $name : "-"}}] -]
            if {$type eq "Corner Spacing"} {
                set name [lindex $mine 0]
                puts $stream "$layer [join [lmap value $corners {expr {round($value * $dbu)}}]] $name"
                if {$name ni $extended} { lappend extended $name }
            } else {
                lappend others $marker
            }
        }
        close $stream
        if {[llength $extended]} {
            write_def $scratch/checked_$check.def
            exec python3 $::env(PROJECT_DIR)/eco/def_hold.py extend $scratch/checked_$check.def $scratch/markers_$check.txt \
                $scratch/extended_$check.def {*}$lefs >@ stdout 2>@ stderr
            set stream [open $scratch/extended_$check.txt w]
            foreach name $extended { puts $stream $name }
            close $stream
            exec python3 $::env(PROJECT_DIR)/eco/def_hold.py encode $scratch/extended_$check.def $scratch/extended_$check.txt \
                $scratch/extended_$check.tcl >@ stdout 2>@ stderr
            uplevel #0 [list source $scratch/extended_$check.tcl]
        }
        # Any other marker: every net that it names loses its wire and is
        # routed again, a held one with the touched ones.
        set rerouted {}
        foreach marker $others {
            foreach name [lindex $marker 3] {
                if {$name in $rerouted} continue
                set net [$block findNet $name]
                if {[$net isSpecial]} continue
                dict set touched $name 1
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                lappend rerouted $name
            }
        }
        puts "ECO_CHECK round=$check lengthened=[llength $extended] rerouted=[llength $rerouted] [lrange $rerouted 0 9]"
        if {[llength $rerouted]} { set touched [scratch_route_once $touched $scratch [expr {$check + 1}]] }
    }
    return $touched
}

# One route of the touched nets without wires, in the scratch session; the
# wires are encoded into this session.
proc scratch_route_once {touched scratch check} {
    set block [ord::get_db_block]
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
        [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
    set ::env(SCRATCH_DEF) $scratch/held.def
    set ::env(ROUTED_DEF) $scratch/routed.def
    set ::env(SCRATCH_REPORTS) $scratch
    set ::env(SCRATCH_THREADS) $::env(NUM_CORES)

    # A held wire can cover the only access to a pin, and the router then
    # shorts to it. Each net that a marker names beside a touched one is then
    # released, its wire removed, and the route is run again, at most three
    # times.
    for {set round 1} {1} {incr round} {
        # The touched nets without wires are routed; those that an earlier
        # check left alone keep their wires, held like the rest.
        set stream [open $scratch/touched.txt w]
        foreach name [lsort [dict keys $touched]] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] eq "NULL"} { puts $stream $name }
        }
        close $stream
        write_def $scratch/patched.def
        exec python3 $::env(PROJECT_DIR)/eco/def_hold.py hold $scratch/patched.def $scratch/touched.txt \
            $scratch/held.def {*}$lefs >@ stdout 2>@ stderr
        if {[catch {exec openroad -no_init -no_splash -exit $::env(PROJECT_DIR)/eco/route_scratch.tcl \
                > $scratch/route_${check}_$round.log 2>@1} message]} {
            utl::error FLW 979 "The scratch route failed ($scratch/route_${check}_$round.log): $message"
        }
        file copy -force $scratch/eco_route_drc.rpt $scratch/eco_route_drc_${check}_$round.rpt
        exec grep {^ECO_ROUTE} $scratch/route_${check}_$round.log >@ stdout
        set stream [open $scratch/eco_route_drc.rpt]
        set report [read $stream]
        close $stream
        # Markers among held metal and blockages alone are not the route's.
        set markers 0
        foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
            foreach source [regexp -all -inline {net:\S+} $sources] {
                set net [find_net_by_marker [string range $source 4 end]]
                if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
                    incr markers
                    break
                }
            }
        }
        puts "ECO_ROUTE round=$round markers=[regexp -all -line {^violation type} $report] on_touched_nets=$markers"
        if {$markers == 0} break
        set released {}
        foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
            set names {}
            foreach source [regexp -all -inline {net:\S+} $sources] {
                lappend names [string range $source 4 end]
            }
            set near_touched 0
            foreach name $names {
                set net [find_net_by_marker $name]
                if {$net ne "NULL" && [dict exists $touched [$net getName]]} { set near_touched 1 }
            }
            if {!$near_touched} continue
            foreach name $names {
                set net [find_net_by_marker $name]
                if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
                dict set touched [$net getName] 1
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                lappend released [$net getName]
            }
        }
        puts "ECO_ROUTE round=$round markers=$markers released=[llength $released] [lrange $released 0 9]"
        if {[llength $released] == 0 || $round >= 3} {
            utl::error FLW 980 "The scratch route left $markers markers after $round rounds ($scratch/eco_route_drc.rpt)"
        }
    }
    exec python3 $::env(PROJECT_DIR)/eco/def_hold.py encode $scratch/routed.def $scratch/touched.txt \
        $scratch/wires.tcl >@ stdout 2>@ stderr
    # The generated script works at the top level.
    uplevel #0 [list source $scratch/wires.tcl]
    puts "ECO_ROUTE paths_encoded=$::eco_paths"
    return $touched
}
