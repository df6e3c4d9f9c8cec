set mode $::env(CHECK_MODE)
set sdc $::env(PROJECT_DIR)/flow/cardinal_rrt_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED)
source $::env(PLATFORM_DIR)/setRC.tcl

# The sign-off view holds scan by case analysis, unlike the flow's own.
unset -nocomplain ::env(CARDINAL_SCAN_FREE)
set failures 0

# NAMES
# Every object that the SDC names must exist.
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
foreach line [split $text \n] {
    if {[string match "*not found*" $line]} {
        puts "FAIL $mode: $line"
        incr failures
    }
}

# ENDPOINTS
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the registers behind clock gates show up unconstrained. Those are
# counted apart and left to sign-off, which times them.
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    return $inst
}

proc behind_clock_gate {pin} {
    set inst [find_instance [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { return 0 }
    return [gated_instance $inst]
}

proc gated_instance {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { return 0 }
    set net [$clock getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
        set net [[lindex [$driver getITerms] 0] getNet]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 0
}

# In shift mode a scan input or scan output whose chain predecessor sits
# behind a clock gate has no launching edge either, for the same reason.
proc fed_from_clock_gate {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    if {$slash < 0} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} { return 0 }
        set net [$bterm getNet]
    } else {
        set inst [find_instance [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { return 0 }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { return 0 }
        set net [$iterm getNet]
    }
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            return [gated_instance $driver]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 0
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
# Unused spare flops have their clock tied low, so their clock pins are
# listed as unclocked; they are known by their name only.
set gated 0
set spares 0
set listing ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
        set listing ""
        if {[string match "unconstrained endpoint*" $what]} {
            set listing endpoints
        } elseif {[string match "unclocked register*" $what]} {
            set listing unclocked
        } else {
            puts "FAIL $mode: $line"
            incr failures
        }
        continue
    }
    if {$listing eq "" || ![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {$listing eq "unclocked"} {
        if {[string match spare_*/CLK $pin]} {
            incr spares
        } else {
            puts "FAIL $mode: unclocked register pin $pin"
            incr failures
        }
        continue
    }
    if {[string match spare_* $pin]} {
        incr spares
        continue
    }
    if {$mode eq "shift" && ([behind_clock_gate $pin] || [fed_from_clock_gate $pin])} {
        incr gated
    } else {
        puts "FAIL $mode: unconstrained endpoint $pin"
        incr failures
    }
}
if {$gated} {
    puts "NOTE $mode: $gated endpoints behind clock gates with SE held high are left to sign-off"
}
if {$spares} {
    puts "NOTE $mode: $spares pins of unused spare flops are unclocked"
}

if {$failures} {
    utl::error FLW 910 "$mode: $failures constraint problems"
}
puts "CHECK constraints $mode: clean"
