source $::env(FLOW_DIR)/flow_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# GRID
# Macro origins sit on whole sites in x and, in y, on a multiple of 2.16 um
# from the die origin, where rows (0.27 um) and M4 tracks (0.048 um) meet, so
# that every macro pin lies on an M4 track.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {[um_to_dbu 10] / $site_width * $site_width}]

proc snap_x {x direction} {
    set block [ord::get_db_block]
    set origin [[$block getCoreArea] xMin]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set steps [expr {double($x - $origin) / $site_width}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$origin + int($steps) * $site_width}]
}

proc snap_y {y} {
    set grid [um_to_dbu 2.16]
    return [expr {$y / $grid * $grid}]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    utl::error FLW 902 "No macro matches $pattern"
}

# Fakeram pins all sit on the left edge, so R0 faces them west and MY east.
proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "MACRO %-28s %-16s %4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
        [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
}

# NORTH ROW
# From the west: start hash, start node pair back to back, the middle channel,
# goal node pair, goal hash, and the keep-out. Each hash faces the node macro
# that its read data addresses across a channel, and the two inner node macros
# face the middle channel, which carries both trees' read data to the distance
# unit.
set start_hash [find_macro *tree_start_hash*]
set start_node0 [find_macro *tree_start_node0*]
set start_node1 [find_macro *tree_start_node1*]
set goal_node0 [find_macro *tree_goal_node0*]
set goal_node1 [find_macro *tree_goal_node1*]
set goal_hash [find_macro *tree_goal_hash*]
set obstacles [find_macro *obstacles*]

set hash_width [[$start_hash getMaster] getWidth]
set node_width [[$start_node0 getMaster] getWidth]
set hash_y [snap_y [expr {[$core yMax] - [[$start_hash getMaster] getHeight]}]]
set node_y [snap_y [expr {[$core yMax] - [[$start_node0 getMaster] getHeight]}]]

set x [$core xMin]
place_macro_at $start_hash $x $hash_y MY
set x [snap_x [expr {$x + $hash_width + $channel}] up]
place_macro_at $start_node0 $x $node_y R0
set x [snap_x [expr {$x + $node_width}] up]
place_macro_at $start_node1 $x $node_y MY
set middle_start [expr {$x + $node_width}]

lassign [keepout_box] keep_x0
set x [snap_x [expr {$keep_x0 - $hash_width}] down]
place_macro_at $goal_hash $x $hash_y R0
set x [snap_x [expr {$x - $channel - $node_width}] down]
place_macro_at $goal_node1 $x $node_y MY
set x [snap_x [expr {$x - $node_width}] down]
place_macro_at $goal_node0 $x $node_y R0

set middle [expr {$x - $middle_start}]
puts [format "MACRO middle channel %.3f um" [dbu_to_um $middle]]
if {$middle < $channel} {
    utl::error FLW 903 "Core is too narrow for the north macro row: middle channel [dbu_to_um $middle] um"
}

# WEST EDGE
# The obstacle macro stands at the west edge, midway down the free edge below
# the start hash, with its pins facing east into the collision lanes.
set free_top [expr {$hash_y - $channel}]
set obstacle_height [[$obstacles getMaster] getHeight]
set y [snap_y [expr {([$core yMin] + $free_top - $obstacle_height) / 2}]]
place_macro_at $obstacles [$core xMin] $y MY
