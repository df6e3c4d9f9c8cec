source /opt/signoff/sdc.tcl

# ONE CORNER, ONE MODE
# Each corner gets a session of its own. With both corners loaded,
# write_timing_model gives the fast view the slow clock-to-output.
set libraries [dict create ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
set corner $::env(VIEWS_CORNER)
if {![dict exists $libraries $corner]} {
    utl::error FLW 940 "VIEWS_CORNER must be ss or ff, not '$corner'"
}
set mode $::env(VIEWS_MODE)
if {$mode ni {func shift}} {
    utl::error FLW 946 "VIEWS_MODE must be func or shift, not '$mode'"
}
foreach file [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}

set database $::env(DATABASE)
if {![file exists $database]} {
    utl::error FLW 941 "no database '$database'"
}
read_db $database

# TREE PRESENT
set block [ord::get_db_block]
foreach clock {clk_core clk_reg} {
    set loads [[[$block findBTerm $clock] getNet] getITerms]
    if {[llength $loads] == 0} {
        utl::error FLW 942 "$clock drives nothing"
    }
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^BUF} $master]} {
            utl::error FLW 943 "$clock has no clock tree: its port drives [[$iterm getInst] getName] ($master)"
        }
    }
}

# PARASITICS
# Parasitics go in before the constraints. An estimate made after set_load
# counts the port load into the port's wire as well (5 fF more on done_irq),
# so the estimate is made once, before any load, and read back as SPEF.
proc read_parasitics {} {
    global corner estimate
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file exists $::env(SPEF)]} {
            utl::error FLW 944 "no parasitics '$::env(SPEF)'"
        }
        read_spef $::env(SPEF)
    } elseif {[info exists estimate]} {
        read_spef $estimate
    } else {
        source $::env(LAYER_PARASITICS_FILE)
        file mkdir $::env(OBJECTS_DIR)
        set estimate $::env(OBJECTS_DIR)/views_${corner}_estimate.spef
        estimate_parasitics -global_routing -spef_file $estimate
        puts "VIEWS corner=$corner parasitics=estimated: no SPEF given, the timing model is for testing only"
    }
}
read_parasitics
report_parasitic_annotation

# CONSTRAINTS
# The mode as sign-off holds it. CARDINAL_VIEWS leaves the ports undriven, or
# write_timing_model adds the clock port's driver to every arc.
unset -nocomplain ::env(CARDINAL_SCAN_FREE)
set ::env(CARDINAL_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/cardinal_rrt_$mode.sdc
set_propagated_clock [all_clocks]

# CONSTRAINTS AS READ
# Written in the slow session of each mode. The port delays keep the reference
# register that at_mean_arrival picked at SS; the models do not depend on it.
set views $::env(VIEWS_DIR)
file mkdir $views
if {$corner eq "ss"} {
    write_sdc -no_timestamp -digits 4 $views/cardinal_rrt_$mode.sdc
    puts "VIEWS mode=$mode wrote $views/cardinal_rrt_$mode.sdc"
}

# PORT LOADS
# The top adds its own load to the model's outputs, and the model's input pins
# would carry the SDC's as well. The timer keeps the old loads until the
# parasitics are read again.
set_load 0 [all_inputs]
set_load 0 [all_outputs]
read_parasitics

# TIMING MODEL
# write_timing_model ignores set_timing_derate, and it gives each output a
# single arc that serves the latest and the earliest arrival alike. Its model
# goes to a scratch file, and every arc is then moved to the block's own
# derated timing of the port.
set model $views/cardinal_rrt_${mode}_$corner.lib
set scratch $views/cardinal_rrt_${mode}_${corner}_underated.lib
write_timing_model -library_name cardinal_rrt_${mode}_$corner -cell_name cardinal_rrt $scratch
set stream [open $scratch]
set lines [split [read $stream] \n]
close $stream
file delete $scratch

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

# DERATED SETUP AND HOLD
# Counted as the model check counts them: the data delay from the port less
# the capture clock's latency, plus the register's setup or hold time.
set derated {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set clock [$path_end target_clk]
            if {$clock eq "NULL" || [$path_end is_unconstrained]} continue
            set path [$path_end path]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            if {[$path_end min_max] eq "max"} {
                set key [list setup $name [get_name $clock] $edge]
                set value [expr {($delay - $latency + [$path_end margin]) * 1e12}]
            } else {
                set key [list hold $name [get_name $clock] $edge]
                set value [expr {($latency - $delay + [$path_end margin]) * 1e12}]
            }
            if {![dict exists $derated $key] || $value > [dict get $derated $key]} {
                dict set derated $key $value
            }
        }
    }
}

# OUTPUT LOADS
# The top's load reaches the model's table index with the output pin's own
# capacitance (the port wire) added, so the block is timed at each index less
# that capacitance.
set capacitance {}
set loads {}
set direction ""
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*direction : (\w+);} $line -> direction
    if {$direction ne "output"} continue
    if {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> value]} {
        dict set capacitance $pin $value
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
        foreach value [split $values ,] {
            dict set loads [string trim $value] 1
        }
    }
}

# DERATED CLOCK-TO-OUTPUT
# Timed first with no load beyond the pin's own, as the model was written,
# then at each table index. The parasitics are read again after each change of
# load, or the timer goes on with the old load (no change at all from 0 to
# 5 fF on path_data[71]).
proc time_outputs {names load} {
    global derated
    foreach name $names {
        foreach clock [all_clocks] {
            foreach edge {rise fall} {
                foreach side {max min} {
                    foreach path_end [find_timing_paths -from $clock -${edge}_to [get_ports $name] -path_delay $side \
                                          -group_path_count 100000 -endpoint_path_count 1] {
                        if {[$path_end is_unconstrained]} continue
                        set key [list $side $name [get_name $clock] $edge $load]
                        set arrival [expr {[[$path_end path] arrival] * 1e12}]
                        if {[dict exists $derated $key]} {
                            set arrival [tcl::mathfunc::$side $arrival [dict get $derated $key]]
                        }
                        dict set derated $key $arrival
                    }
                }
            }
        }
    }
}

time_outputs [dict keys $capacitance] own
foreach load [lsort -real [dict keys $loads]] {
    set timed [dict filter $capacitance script {name pin_capacitance} {expr {$load >= $pin_capacitance}}]
    if {[dict size $timed] == 0} continue
    dict for {name pin_capacitance} $timed {
        set_load [expr {$load - $pin_capacitance}] [get_ports $name]
    }
    read_parasitics
    time_outputs [dict keys $timed] $load
}

# MOVED ARCS
# Setup, hold and the latest clock-to-output move up to the derated block
# where they are below it. The earliest clock-to-output is a copy of the
# output's arc with the block's derated earliest arrival in its tables. An
# index below the pin's own capacitance is out of the top's reach. It takes the
# line from the pin's own capacitance to the first index above, so that the
# table interpolates between the two timed points.
proc move_arcs {pin group side} {
    global clock_ports derated capacitance
    regexp {related_pin : "([^"]+)"} [join $group] -> related
    regexp {timing_type : (\w+);} [join $group] -> type
    switch -- $type {
        min_clock_tree_path - max_clock_tree_path { return $group }
        setup_rising - recovery_rising { set check setup }
        hold_rising - removal_rising { set check hold }
        rising_edge { set check $side }
        default { utl::error FLW 947 "$pin has a $type arc, which the model cannot take derated" }
    }
    set clock [dict get $clock_ports $related]
    set moved {}
    set table ""
    foreach line $group {
        if {[regexp {^\s*(?:cell_)?(rise|fall)(?:_constraint)?\(} $line -> edge]} {
            set table $edge
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
            set index [lmap value [split $values ,] {string trim $value}]
        } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
            set values [split $values ,]
            if {$check in {setup hold}} {
                set key [list $check $pin $clock $table]
                if {![dict exists $derated $key]} {
                    utl::error FLW 948 "no derated $check time of $pin against $clock ($table) for the model's arc"
                }
                set values [list [expr {max([lindex $values 0], [dict get $derated $key])}]]
            } else {
                set own [dict get $capacitance $pin]
                set targets {}
                foreach load [concat own $index] value [concat 0 $values] {
                    set key [list $check $pin $clock $table $load]
                    if {$load ne "own" && $load < $own} {
                        lappend targets ""
                    } elseif {![dict exists $derated $key]} {
                        utl::error FLW 948 "no derated $check clock-to-output of $pin from $clock ($table) at load $load"
                    } elseif {$load eq "own"} {
                        set bare [dict get $derated $key]
                    } elseif {$check eq "max"} {
                        lappend targets [expr {max($value, [dict get $derated $key])}]
                    } else {
                        lappend targets [dict get $derated $key]
                    }
                }
                set first [lsearch -not -exact $targets ""]
                if {$first < 0} {
                    utl::error FLW 949 "$pin has no table index above its own capacitance"
                }
                set slope [expr {([lindex $targets $first] - $bare) / ([lindex $index $first] - $own)}]
                set values [lmap load $index target $targets {
                    expr {$target eq "" ? $bare + $slope * ($load - $own) : $target}
                }]
            }
            set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
        }
        lappend moved $line
        if {$check eq "min" && [regexp {^(\s*)timing_type :} $line -> indent]} {
            # OpenSTA keeps one of two arcs with the same pins and type unless a
            # condition tells them apart. With both kept it times the latest
            # arrival over both and the earliest over both.
            lappend moved "${indent}sdf_cond : \"early\";"
        }
    }
    return $moved
}

set text {}
set depth 0
foreach line $lines {
    if {$depth == 0} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {![regexp {^\s*timing\(\)} $line]} {
            lappend text $line
            continue
        }
        set group {}
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
        lappend text {*}[move_arcs $pin $group max]
        if {[regexp {timing_type : rising_edge;} [join $group]]} {
            lappend text {*}[move_arcs $pin $group min]
        }
    }
}
set note "Arcs moved to the block's port timing with the SDC's derates (set_timing_derate), measured per port in the session that wrote the model; each output has a second arc, sdf_cond early, for the earliest clock-to-output."
if {![regsub {(\n\s*comment\s*:\s*)""} [join $text \n] "\\1\"$note\"" text]} {
    utl::error FLW 951 "[file tail $model] has no comment line to take the note"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream

# MODEL CHECK
set stream [open $model]
set text [read $stream]
close $stream
foreach clock {clk_core clk_reg} {
    set pattern [format {pin\s*\(\s*"?%s"?\s*\)\s*\{[^\}]*clock\s*:\s*true} $clock]
    if {![regexp $pattern $text]} {
        utl::error FLW 945 "[file tail $model] has no clock pin $clock"
    }
}
puts "VIEWS mode=$mode corner=$corner wrote $model"

# ABSTRACT AND NETLIST
# Written once, in the slow functional session. The abstract starts from every
# shape of the block, and abstract_lef.py keeps it true where the top may use
# the area: the keep-out and the pin edges. The keep-out is where the database
# has routing obstructions; they are drawn nowhere, so they leave the session
# before the shapes are written.
if {$corner eq "ss" && $mode eq "func"} {
    set dbu [$block getDbUnitsPerMicron]
    set keepouts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        if {$microns ni $keepouts} {
            lappend keepouts $microns
        }
        odb::dbObstruction_destroy $obstruction
    }
    set open {}
    foreach microns $keepouts {
        lappend open --keepout {*}$microns
    }
    set shapes $views/cardinal_rrt_shapes.lef
    write_abstract_lef -bloat_factor 0 $shapes
    exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/abstract_lef.py {*}$open $shapes $views/cardinal_rrt.lef >@ stdout 2>@ stderr
    file delete $shapes

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/cardinal_rrt.v
    puts "VIEWS wrote $views/cardinal_rrt.lef and $views/cardinal_rrt.v without [llength $physical] physical-only masters"
}
