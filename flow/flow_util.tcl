proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SYNCHRONIZERS
# The flat database has lost its modules, so the synchronizer instances are
# found in the hierarchical netlist from synthesis and matched by path.
proc sync_paths {} {
    set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
    set children [dict create]
    set module ""
    while {[gets $netlist line] >= 0} {
        if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
            set module [string trimleft $name \\]
        } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type instance]} {
            dict lappend children $module [list [string trimleft $type \\] [string trimleft $instance \\]]
        }
    }
    close $netlist

    set found {}
    set pending [list [list $::env(DESIGN_NAME) ""]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry module prefix
        if {![dict exists $children $module]} continue
        foreach child [dict get $children $module] {
            lassign $child type instance
            set path [string trimleft $prefix/$instance /]
            set sync 0
            foreach name $::env(SYNC_MODULES) {
                if {$type eq $name || [string match "\$paramod*\\\\$name\\\\*" $type]} { set sync 1 }
            }
            if {$sync} {
                lappend found $path
            } elseif {[dict exists $children $type]} {
                lappend pending [list $type $path]
            }
        }
    }
    return $found
}

proc is_sync_instance {inst paths} {
    set name [string map {\\ ""} [$inst getName]]
    foreach path $paths {
        if {[string first $path/ $name] == 0} { return 1 }
    }
    return 0
}

# SCAN FLOPS
proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc scan_twin {name} {
    regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} twin
    return $twin
}

# Every flop to be swapped for its scan twin. Synchronizer stages stay plain.
# Any other kind of flop outside a synchronizer stops the flow, because no
# ASAP7 scan flop can stand in for it.
proc scan_candidates {block} {
    set paths [sync_paths]
    set found {}
    set strays {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master] || [is_sync_instance $inst $paths]} continue
        set name [$master getName]
        if {[string match SDF* $name]} continue
        if {[regexp {^DFFHQNx[0-9]_} $name]} {
            lappend found $inst
        } else {
            lappend strays "[$inst getName] ($name)"
        }
    }
    if {[llength $strays]} {
        utl::error FLW 901 "Flops with no scan twin: [join [lrange $strays 0 9] {, }]"
    }
    return $found
}

# KEEP-OUT
# The keep-out is a square at the core's north-east corner.
proc keepout_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set size [um_to_dbu $::env(KEEPOUT_UM)]
    return [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
}
