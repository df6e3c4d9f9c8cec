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
# counts the port load into the port's wire as well (5 fF more on done_irq).
proc read_parasitics {} {
    global corner
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file exists $::env(SPEF)]} {
            utl::error FLW 944 "no parasitics '$::env(SPEF)'"
        }
        read_spef $::env(SPEF)
    } else {
        source $::env(LAYER_PARASITICS_FILE)
        estimate_parasitics -global_routing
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
set model $views/cardinal_rrt_${mode}_$corner.lib
write_timing_model -library_name cardinal_rrt_${mode}_$corner -cell_name cardinal_rrt $model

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
