source $::env(FLOW_DIR)/flow_util.tcl
read_db $::env(PLACED)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set grid [$tech getManufacturingGrid]
set failures {}

proc fail {message} {
    upvar failures failures
    lappend failures $message
    puts "FAIL $message"
}

proc corners {shape} {
    if {[llength $shape] == 4} { return $shape }
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
    lassign [corners $a] ax0 ay0 ax1 ay1
    lassign [corners $b] bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set keepout [keepout_box]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} { fail "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        fail "$name is off the row and site grid"
    }
    if {[overlaps $box $keepout]} { fail "$name lies in the keep-out" }
    foreach other $macros {
        if {$other ne $macro && [$other getId] > [$macro getId] && [overlaps $box [$other getBBox]]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# SUPPLY PINS
# Every supply pin of every instance is on a supply net of its own kind.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr loose] <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$loose > 10} { fail "$loose supply pins in all are not on a supply net" }

# Each macro supply pin must meet a via from the grid above it.
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pins {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "M4"} { lappend pins $rect }
        }
        set vias 0
        foreach swire [[$iterm getNet] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || ![overlaps $shape [$macro getBBox]]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                foreach pin $pins {
                    if {[overlaps $shape $pin]} { incr vias; break }
                }
            }
        }
        if {$vias == 0} { fail "[$macro getName]/[[$iterm getMTerm] getName] has no via to the grid" }
    }
}

# GRID
# Before legalization cells sit off the rails, so only the grid and the macros
# are checked then. Once every cell is on a row, each one is checked too.
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {![$inst isPlaced] || ($y - [$core yMin]) % [$site getHeight]} {
        set legal 0
        break
    }
}
set mode [expr {$legal ? "" : "-floorplanning"}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}$mode} message]} {
        fail "[$net getName]: $message"
    }
}

if {[llength $failures]} {
    utl::error FLW 911 "[llength $failures] layout problems"
}
puts "CHECK layout: clean"
