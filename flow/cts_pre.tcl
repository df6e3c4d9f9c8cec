# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops. The SRAM clock pins come off here and go back onto an early branch of
# the register tree in cts_post.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM_CLOCK disconnected [llength $::sram_clock_pins] macro clock pins"
