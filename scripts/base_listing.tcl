# Every instance's master, place and orientation, sorted by name, in four files
read_db $::env(DATABASE)
set block [ord::get_db_block]
file mkdir $::env(LISTING)

set lines [dict create macros {} logic {} spares {} fill {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set group macros
    } elseif {[string match spare_* [$inst getName]]} {
        set group spares
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        set group fill
    } else {
        set group logic
    }
    lassign [$inst getLocation] x y
    dict lappend lines $group "[$inst getName] $master $x $y [$inst getOrient]"
}
dict for {group entries} $lines {
    set stream [open $::env(LISTING)/$group.txt w]
    foreach line [lsort $entries] { puts $stream $line }
    close $stream
    puts "BASE_LISTING $group [llength $entries]"
}
