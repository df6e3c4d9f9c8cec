# THRESHOLD SWAPS ON THE ROUTED DATABASE
# A plain session with no global router, so that swapMaster keeps every wire.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set count 0
set stream [open $::env(SWAPS)]
while {[gets $stream line] >= 0} {
    lassign $line name old_name new_name
    set inst [$block findInst $name]
    set old [$db findMaster $old_name]
    set new [$db findMaster $new_name]
    if {$inst eq "NULL" || $new eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
        error "swap '$line' does not match the database"
    }
    if {[regsub {_(L|R|SL)$} $old_name {}] ne [regsub {_(L|R|SL)$} $new_name {}]} {
        error "$old_name and $new_name are not flavours of one cell"
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] || [pin_shapes $old] ne [pin_shapes $new]} {
        error "$old_name and $new_name differ in size or pins"
    }
    set wired {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend wired $net }
    }
    $inst swapMaster $new
    foreach net $wired {
        if {[$net getWire] eq "NULL"} {
            error "[$net getName] lost its wire at the swap of $name"
        }
    }
    incr count
}
close $stream
puts "ECO_SWAP applied=$count"
write_db $::env(OUTPUT)
