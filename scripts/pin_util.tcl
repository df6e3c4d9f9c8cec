# One row per signal pin shape: name, edge, layer and box in um, sorted by
# edge and position.
proc pin_rows {block} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shapes
                set edge none
                if {[$box xMin] <= [$die xMin]} { set edge west }
                if {[$box xMax] >= [$die xMax]} { set edge east }
                if {[$box yMin] <= [$die yMin]} { set edge south }
                if {[$box yMax] >= [$die yMax]} { set edge north }
                set position [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
                lappend rows [list $name $edge [[$box getTechLayer] getName] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                        {format %.3f [expr {double($value) / $dbu}]}] $position]
            }
        }
        if {$shapes == 0} {
            lappend rows [list $name none none 0 0 0 0 0]
        }
    }
    set rows [lsort -integer -index 7 $rows]
    set rows [lsort -index 1 $rows]
    return [lmap row $rows {lrange $row 0 6}]
}
