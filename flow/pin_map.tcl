source $::env(FLOW_DIR)/flow_util.tcl

set block [ord::get_db_block]
set ::pin_die [$block getDieArea]

# PIN GRID
# West and east pins lie on M4 tracks, south pins on M5 tracks (offset
# 0.012 um, pitch 0.048 um on both). Bus bits are eight tracks apart, so that
# every pin keeps seven free tracks for the wires that leave it.
set ::track_offset 0.012
set ::track_pitch 0.048
set ::bus_pitch [expr {8 * $::track_pitch}]
set ::pin_width 0.024
set ::pin_depth 0.240

proc on_track {value} {
    return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

# Bus bits in ascending order, with the scalar ports of the interface first.
proc interface_pins {scalars buses} {
    set names $scalars
    foreach bus $buses {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus} {
                lappend bits [list $bit $name]
            }
        }
        if {[llength $bits] == 0} {
            utl::error FLW 960 "Pin map: no bits of bus $bus"
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

set ::pins_placed [dict create]
proc place_run {edge names start} {
    set die $::pin_die
    set pin_width $::pin_width
    set pin_depth $::pin_depth
    set position [on_track $start]
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            utl::error FLW 961 "Pin map: no port $name"
        }
        switch $edge {
            west {
                set layer M4
                set location [list 0 $position]
                set size [list $pin_depth $pin_width]
            }
            east {
                set layer M4
                set location [list [dbu_to_um [$die xMax]] $position]
                set size [list $pin_depth $pin_width]
            }
            south {
                set layer M5
                set location [list $position 0]
                set size [list $pin_width $pin_depth]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict set ::pins_placed $name $edge
        set position [on_track [expr {$position + $::bus_pitch}]]
    }
    return $position
}

# WEST EDGE
# The obstacle macro stands at the west edge from y = 51.84 to 73.44 um, and
# the start hash from y = 136.08 um up. The obstacle port sits just below the
# macro, whose write pins face east, and the task port in the free span
# between the macro and the hash, nearer the tree roots that it writes.
place_run west [interface_pins {obs_valid obs_ready} {obs_data}] 22.8
place_run west [interface_pins {task_valid task_ready} {task_data}] 80.0

# EAST EDGE
# The path output registers line the east edge below the keep-out, which
# starts at y = 159.55 um. The path port takes the upper 50 um of the free
# edge, nearest the goal tree's node macros that its data comes from.
place_run east [interface_pins {path_valid path_ready} {path_data}] 100.0

# SOUTH EDGE
# The register port with its clock and reset faces the register bank and the
# port side in the south-west, the core clock enters at the middle of the
# edge, and the interrupt and scan ports lie east of it. A clock pin keeps one
# empty track on either side at least, and its reset lies farther off.
place_run south {rst_reg_n} 28.0
place_run south {clk_reg} 30.0
place_run south [interface_pins {reg_req reg_write} {reg_addr reg_wdata}] 32.0
place_run south [interface_pins {reg_ack} {reg_rdata}] 50.0
place_run south {clk_core} 113.0
place_run south {rst_core_n} 116.0
place_run south {done_irq} 140.0
place_run south [interface_pins {scan_enable scan_mode} {scan_in scan_out}] 150.0

# EVERY SIGNAL PIN
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $::pins_placed [$bterm getName]]} {
        utl::error FLW 962 "Pin map: [$bterm getName] has no place"
    }
}
puts "PIN_MAP placed [dict size $::pins_placed] signal pins"
