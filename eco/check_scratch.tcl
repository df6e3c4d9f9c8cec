# The router's rule checker, run afresh on a database that a metal-only
# change wrote, over one box, in a session of its own: a checker that has
# run once in a session keeps the layout that it read then. A box wider than
# 60 um is checked in strips, since the checker holds every shape of its box
# until it ends; it checks whole tiles, so a strip's edge adds no marker.
#   CHECK_DB  database    CHECK_BOX  box in database units
#   CHECK_REPORT  report written    CHECK_THREADS  threads
foreach name {CHECK_DB CHECK_BOX CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        puts "ECO_CHECK FAIL no $name"
        exit 1
    }
}
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
lassign $::env(CHECK_BOX) x0 y0 x1 y1
set step [expr {round(([info exists ::env(CHECK_STRIP_UM)] ? $::env(CHECK_STRIP_UM) : 60) * [$block getDbUnitsPerMicron])}]
set strips [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
set count 0
set report [open $::env(CHECK_REPORT) w]
for {set strip 0} {$strip < $strips} {incr strip} {
    set left [expr {$x0 + ($x1 - $x0) * $strip / $strips}]
    set right [expr {$x0 + ($x1 - $x0) * ($strip + 1) / $strips}]
    set file $::env(CHECK_REPORT).$strip
    file delete -force $file
    drt::check_drc -box [list $left $y0 $right $y1] -output_file $file -marker_name eco_check_$strip
    set category [$block findMarkerCategory eco_check_$strip]
    set found [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    if {$found && ![file exists $file]} {
        puts "ECO_CHECK FAIL $found markers and no report $file"
        exit 1
    }
    if {[file exists $file]} {
        set stream [open $file]
        puts -nonewline $report [read $stream]
        close $stream
        file delete $file
    }
    puts "ECO_CHECK strip [expr {$strip + 1}] of $strips: $found markers"
    incr count $found
}
close $report
puts "ECO_CHECK_COUNT $count"
