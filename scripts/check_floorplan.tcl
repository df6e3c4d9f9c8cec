# TARGETS
# The outline fixed at RTL freeze, in um.
set target_die {226.044 181.710}
set target_core {221.724 177.390}
set max_utilization 60.0
set keepout_um 20.0
set top_layer M7
set channel_um 9.0
set sides {
    west {task_* obs_*}
    east {path_*}
    south {reg_* done_irq clk_* rst_* scan_*}
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "PASS $message"
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# START AREA
# The synthesized cells count at the size they have in the placed design when
# they became scan flops there. Other growth after synthesis does not count.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH)
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set core [$block getCoreArea]
set core_box [corners $core]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set placed [$block findInst [$inst getName]]
    if {$placed ne "NULL" && [string match SDF* [[$placed getMaster] getName]]} {
        set master [$placed getMaster]
    }
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $um2}]
}
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
set line [format "utilization at start %.2f%% (cells and macros %.1f um2, core %.3f x %.3f um)" \
    $utilization $start_area $core_width $core_height]
if {$utilization > $max_utilization} { fail $line } else { pass $line }
if {abs($::env(KEEPOUT_UM) - $keepout_um) > 1e-6} { fail "flow setting KEEPOUT_UM is $::env(KEEPOUT_UM)" }

# OUTLINE
set die [$block getDieArea]
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set core_size [list $core_width $core_height]
foreach {what size target} [list die $die_size $target_die core $core_size $target_core] {
    set line [format "%s %.3f x %.3f um (fixed outline %.3f x %.3f um)" $what {*}$size {*}$target]
    if {abs([lindex $size 0] - [lindex $target 0]) > 1e-3 || abs([lindex $size 1] - [lindex $target 1]) > 1e-3} {
        fail $line
    } else {
        pass $line
    }
}

# KEEP-OUT
set before $failures
set size [expr {round($keepout_um * $dbu)}]
set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
set inside 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [corners [$inst getBBox]] $keepout]} {
        if {[incr inside] <= 5} { fail "[$inst getName] lies in the keep-out" }
    }
}
foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keepout]} { fail "row [$row getName] enters the keep-out" }
}
set blocked 0
foreach blockage [$block getBlockages] {
    lassign [corners [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] && $x1 >= [lindex $keepout 2] && $y1 >= [lindex $keepout 3]} {
        set blocked 1
    }
}
if {!$blocked} { fail "no hard placement blockage covers the keep-out" }
foreach layer {M1 M2 M3 M4 M5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        lassign [corners $box] x0 y0 x1 y1
        if {$x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] && $x1 >= [lindex $keepout 2] && $y1 >= [lindex $keepout 3]} {
            set covered 1
        }
    }
    if {!$covered} { fail "no $layer obstruction covers the keep-out" }
}
set wired 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in {M1 M2 M3 M4 M5} && [overlaps [corners $shape] $keepout]} { incr wired }
        }
    }
}
if {$wired} { fail "$wired supply shapes on M1 to M5 lie in the keep-out" }
if {$failures == $before} { pass "keep-out holds no cell, row, pin or M1 to M5 supply wiring, and is blocked on M1 to M5" }

# PIN SIDES
set die [$block getDieArea]
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} { set side $edge }
        }
    }
    set bpins [$bterm getBPins]
    if {$side eq "" || [llength $bpins] == 0} {
        incr misplaced
        fail "$name has no pin or no planned side"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west { set ok [expr {[$box xMin] == [$die xMin] && $layer eq $::env(IO_PLACER_H)}] }
                east { set ok [expr {[$box xMax] == [$die xMax] && $layer eq $::env(IO_PLACER_H)}] }
                south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq $::env(IO_PLACER_V)}] }
            }
            if {!$ok} {
                if {[incr misplaced] <= 5} { fail "$name is not on the $side edge on its layer ($layer)" }
            }
            if {[overlaps [corners $box] $keepout]} { fail "$name lies in the keep-out" }
        }
    }
    incr pins
}
if {!$misplaced} { pass "$pins signal pins on their planned edges" }

# FROZEN PIN MAP
# Every signal pin keeps the edge, layer and shape of the committed map.
source $::env(PROJECT_DIR)/scripts/pin_util.tcl
set map_file $::env(PIN_MAP)
set frozen [dict create]
set stream [open $map_file]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match pin,* $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 7} {
        fail "pin map line not understood: '$line'"
        continue
    }
    dict lappend frozen [lindex $fields 0] [lrange $fields 1 end]
}
close $stream
set layout [dict create]
foreach row [pin_rows $block] {
    dict lappend layout [lindex $row 0] [lrange $row 1 end]
}
set moved 0
foreach name [lsort -unique [concat [dict keys $frozen] [dict keys $layout]]] {
    set want [expr {[dict exists $frozen $name] ? [dict get $frozen $name] : "no pin"}]
    set have [expr {[dict exists $layout $name] ? [dict get $layout $name] : "no pin"}]
    if {$want ne $have} {
        if {[incr moved] <= 10} { fail "$name differs from the pin map: map {$want}, layout {$have}" }
    }
}
if {[dict size $frozen] == 0} {
    fail "pin map $map_file holds no pin"
} elseif {$moved} {
    fail "$moved pins differ from the pin map"
} else {
    pass "[dict size $frozen] signal pins match the frozen pin map in edge, layer and shape"
}

# MACROS
set before $failures
set nodes {}
set hashes {}
set obstacles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        fakeram_256x128 { lappend nodes $inst }
        fakeram_256x64 { lappend hashes $inst }
        fakeram7_128x64 { lappend obstacles $inst }
    }
}
if {[llength $nodes] != 4 || [llength $hashes] != 2 || [llength $obstacles] != 1} {
    fail "expected 4 node, 2 hash and 1 obstacle macros, found [llength $nodes], [llength $hashes], [llength $obstacles]"
}

# Fakeram pins all lie on the west edge of the unturned macro.
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid_step [expr {round(2.16 * $dbu)}]
foreach node $nodes {
    set name [$node getName]
    set box [$node getBBox]
    if {[$node getOrient] ni {R0 MY}} { fail "$name stands [$node getOrient], not upright" }
    if {[$core yMax] - [$box yMax] >= $grid_step} { fail "$name is not on the north edge" }
}

# Each tree's node macros stand back to back with their pins facing away, the
# start tree west of the goal tree, and the tree's hash beside the pair.
foreach tree {start goal} {
    set pair {}
    foreach node $nodes {
        if {[string match *_${tree}_* [$node getName]]} { lappend pair $node }
    }
    set hash ""
    foreach candidate $hashes {
        if {[string match *_${tree}_* [$candidate getName]]} { set hash $candidate }
    }
    if {[llength $pair] != 2 || $hash eq ""} {
        fail "tree $tree: node or hash macros not found by name"
        continue
    }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    lassign $pair west east
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {$gap > [$block getDbUnitsPerMicron] / 10 || [pin_side $west] ne "west" || [pin_side $east] ne "east"} {
        fail "tree $tree: node macros are not back to back with their pins outward"
    }
    set hash_box [$hash getBBox]
    set distance [expr {min(abs([$hash_box xMax] - [[$west getBBox] xMin]), abs([$hash_box xMin] - [[$east getBBox] xMax]))}]
    if {$distance > 15 * $dbu} { fail "tree $tree: hash macro is not beside its pair" }
    dict set tree_x $tree [[$west getBBox] xMin]
}
if {[info exists tree_x] && [dict size $tree_x] == 2 && [dict get $tree_x start] >= [dict get $tree_x goal]} {
    fail "start tree is not west of the goal tree"
}
foreach obstacle $obstacles {
    if {[[$obstacle getBBox] xMin] != [$core xMin]} { fail "[$obstacle getName] is not on the west edge" }
}

# Every macro faces a free channel: the strip in front of its pin edge, as tall
# as the macro, holds no other macro and stays inside the core.
set macros [concat $nodes $hashes $obstacles]
set channel [expr {round($channel_um * $dbu)}]
foreach macro $macros {
    lassign [corners [$macro getBBox]] x0 y0 x1 y1
    if {[pin_side $macro] eq "west"} {
        set strip [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } else {
        set strip [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    }
    set clear [expr {[lindex $strip 0] >= [$core xMin] && [lindex $strip 2] <= [$core xMax]}]
    foreach other $macros {
        if {$other ne $macro && [overlaps $strip [corners [$other getBBox]]]} { set clear 0 }
    }
    if {[overlaps $strip $keepout]} { set clear 0 }
    if {!$clear} { fail "[$macro getName] pins do not face a channel of $channel_um um" }
    if {([[$macro getBBox] yMin] - [$core yMin]) % $row_height} { fail "[$macro getName] is not on a row" }
}
if {$failures == $before} { pass "macros placed to plan" }

# SCAN
# Every flop is a scan flop but for synchronizer stages, which sit inside an
# instance whose name carries "sync".
set plain {}
set scan 0
# Unused spare flops, known by name, are left out.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master] || [string match spare_* [$inst getName]]} continue
    if {[string match SDF* $master]} {
        incr scan
        continue
    }
    set path [lrange [split [string map {\\ ""} [$inst getName]] /] 0 end-1]
    if {[lsearch -glob $path *sync*] < 0} { lappend plain "[$inst getName] ($master)" }
}
if {[llength $plain]} {
    fail "[llength $plain] flops outside synchronizers are not scan flops: [join [lrange $plain 0 4] {, }]"
} else {
    pass "$scan scan flops; the only plain flops are synchronizer stages"
}

# Clock-gate and scan-flop test enables come from scan_enable, through buffers at most.
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set loose 0
set enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG|SDF)} $master] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_enable"} {
        if {[incr loose] <= 5} { fail "[$inst getName]/SE is not driven from scan_enable" }
    }
    incr enables
}
if {!$loose} { pass "$enables test enables (clock gates and scan flops) driven from scan_enable" }

# ROUTING LAYERS
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} { fail "flow setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)" }
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} { incr high }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
        }
    }
}
if {$high} { fail "$high supply shapes or pins above $top_layer" } else { pass "nothing above $top_layer; routing stops at $::env(MAX_ROUTING_LAYER)" }
foreach net {VDD VSS} {
    set on_top 0
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $top_layer} { incr on_top }
        }
    }
    if {!$on_top} { fail "$net has no pin on $top_layer" }
}

if {$failures} {
    puts "CHECK_FLOORPLAN FAIL ($failures)"
    exit 1
}
puts "CHECK_FLOORPLAN PASS"
