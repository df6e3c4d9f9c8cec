# Spare groups against the list that the flow wrote when it placed them
read_db $::env(PLACED)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "SPARE_CHECK FAIL $message"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SPOILS
# SPARE_SPOIL changes the database in memory first, so that the check is seen
# to fail: one spare moved by a site, one resized, or one input moved off its
# tie onto a neighbour's net.
set stream [open $::env(SPARE_LIST)]
gets $stream header
set listed {}
while {[gets $stream line] >= 0} {
    lappend listed [split $line ,]
}
close $stream
if {[llength $listed] == 0} { fail "the list $::env(SPARE_LIST) is empty" }

# Spares that a metal-only change has put to use keep their master and place,
# and are excused from the tie checks.
set used {}
if {[info exists ::env(SPARE_USED)] && [file exists $::env(SPARE_USED)]} {
    set stream [open $::env(SPARE_USED)]
    set used [split [string trim [read $stream]] \n]
    close $stream
    puts "SPARE_CHECK [llength $used] spares in use"
}

set spoil [expr {[info exists ::env(SPARE_SPOIL)] ? $::env(SPARE_SPOIL) : ""}]
set victim [$block findInst [lindex [lindex $listed 0] 0]]
if {$spoil ne ""} {
    $victim setDoNotTouch 0
    foreach iterm [$victim getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}
switch -- $spoil {
    "" {}
    move {
        set status [$victim getPlacementStatus]
        $victim setPlacementStatus PLACED
        lassign [$victim getLocation] x y
        $victim setLocation [expr {$x + 54}] $y
        $victim setPlacementStatus $status
    }
    resize {
        set status [$victim getPlacementStatus]
        $victim setPlacementStatus PLACED
        $victim swapMaster [[ord::get_db] findMaster [string map {NAND2x1_ NAND2x2_} [[$victim getMaster] getName]]]
        $victim setPlacementStatus $status
    }
    net {
        set foreign spare_[lindex [split [lindex [lindex $listed end] 0] _] 1]_low
        foreach iterm [$victim getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                [$block findNet $foreign] setDoNotTouch 0
                $iterm connect [$block findNet $foreign]
                break
            }
        }
    }
    default { fail "unknown spoil '$spoil'" }
}
if {$spoil ne ""} { puts "SPARE_CHECK spoiled by '$spoil' on [$victim getName]" }

# EACH LISTED CELL
# Same master, place and orientation, fixed, every input on its group's tie
# net and every output open.
set groups [dict create]
foreach entry $listed {
    lassign $entry name master x y orient reason
    set group [lindex [split $name _] 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    dict lappend groups $group $inst
    if {[[$inst getMaster] getName] ne $master} { fail "$name is [[$inst getMaster] getName], not $master" }
    lassign [$inst getLocation] ix iy
    if {abs([um $ix] - $x) > 0.0005 || abs([um $iy] - $y) > 0.0005} {
        fail [format "%s is at (%.3f, %.3f), not (%.3f, %.3f)" $name [um $ix] [um $iy] $x $y]
    }
    if {[$inst getOrient] ne $orient} { fail "$name is $orient in the list and [$inst getOrient] here" }
    if {![$inst isFixed]} { fail "$name is [$inst getPlacementStatus], not fixed" }
    set tie spare_${group}_low
    if {$name in $used} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne $tie} {
                fail "$name/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie"
            }
        } elseif {[$iterm isOutputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {[string match *_tie_lo $name] && $pin eq "L"} {
                if {$net eq "NULL" || [$net getName] ne $tie} { fail "$name/L does not drive $tie" }
            } elseif {$net ne "NULL"} {
                fail "$name/$pin is on [$net getName], not open"
            }
        }
    }
}

# TIE NETS
# Each carries its own group's inputs and nothing else.
dict for {group insts} $groups {
    set net [$block findNet spare_${group}_low]
    if {$net eq "NULL"} {
        fail "group $group has no tie net"
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ni $insts} { fail "[$net getName] reaches [[$iterm getInst] getName]" }
    }
    if {[llength [$net getBTerms]]} { fail "[$net getName] reaches a port" }
}

set listed_names [lmap entry $listed {lindex $entry 0}]
set extra 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $listed_names} { incr extra }
}
if {$extra} { fail "$extra spare cells are not in the list" }

# DISTANCE AND AREA
# Every standard cell to the nearest group centre, at 1 um bins; fill, taps,
# macros and the spares themselves left out.
set centres {}
dict for {group insts} $groups {
    set x0 1e18
    set x1 -1e18
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [um [expr {($x0 + $x1) / 2.0}]] [um $y]]
}
set bins [dict create]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    set box [$inst getBBox]
    dict incr bins [expr {int([um [expr {([$box xMin] + [$box xMax]) / 2}]])}],[expr {int([um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
}
set worst 0.0
set worst_at ""
set beyond 0
foreach {key count} $bins {
    lassign [split $key ,] bx by
    set nearest 1e18
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $bx - 0.5, [lindex $centre 1] - $by - 0.5) + 0.71}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $::env(SPARE_REACH_UM)} { incr beyond $count }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_at "($bx, $by)"
    }
}
puts [format "SPARE_CHECK groups=%d cells=%d area_um2=%.1f share_pct=%.2f farthest_cell_um=%.1f at %s cells_beyond_%s_um=%d" \
    [dict size $groups] [llength $listed] $spare_area [expr {100 * $spare_area / $cell_area}] $worst $worst_at \
    $::env(SPARE_REACH_UM) $beyond]

if {$failures} {
    puts "SPARE_CHECK FAIL $failures item(s)"
    exit 1
}
puts "SPARE_CHECK PASS"
