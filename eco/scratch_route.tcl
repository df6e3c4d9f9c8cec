# The route of some nets in a scratch session with every other wire held as
# fixed metal, shared by the metal-only change (eco/apply_patch.tcl) and the
# base's reroute stage (flow/reroute.tcl). The procedure removes the wires of
# the touched nets, writes the layout as DEF, turns every other routed net
# into fixed shapes (eco/def_hold.py hold), routes the touched nets in a
# session of their own (eco/route_scratch.tcl) and encodes their new wires
# into this session's database (eco/def_hold.py encode). Cells, fill and
# every other wire stay as they were.

proc find_net_by_marker {name} {
    set block [ord::get_db_block]
    set plain [string map {\\ ""} $name]
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return NULL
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
    set ::env(SCRATCH_DEF) $scratch/held.def
    set ::env(ROUTED_DEF) $scratch/routed.def
    set ::env(SCRATCH_REPORTS) $scratch
    set ::env(SCRATCH_THREADS) $::env(NUM_CORES)

    # A held wire can cover the only access to a pin, and the router then
    # shorts to it. Each net that a marker names beside a touched one is then
    # released, its wire removed, and the route is run again, at most three
    # times.
    for {set round 1} {1} {incr round} {
        set stream [open $scratch/touched.txt w]
        foreach name [lsort [dict keys $touched]] {
            if {[$block findNet $name] ne "NULL"} { puts $stream $name }
        }
        close $stream
        write_def $scratch/patched.def
        exec python3 $::env(PROJECT_DIR)/eco/def_hold.py hold $scratch/patched.def $scratch/touched.txt \
            $scratch/held.def {*}$lefs >@ stdout 2>@ stderr
        if {[catch {exec openroad -no_init -no_splash -exit $::env(PROJECT_DIR)/eco/route_scratch.tcl \
                > $scratch/route_$round.log 2>@1} message]} {
            utl::error FLW 979 "The scratch route failed ($scratch/route_$round.log): $message"
        }
        file copy -force $scratch/eco_route_drc.rpt $scratch/eco_route_drc_$round.rpt
        exec grep {^ECO_ROUTE} $scratch/route_$round.log >@ stdout
        set stream [open $scratch/eco_route_drc.rpt]
        set report [read $stream]
        close $stream
        set markers [regexp -all -line {^violation type} $report]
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
