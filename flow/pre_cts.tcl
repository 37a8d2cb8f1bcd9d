# SRAM CLOCK PINS
# The tree builder would put the macros on a branch of their own, clocked well ahead of the
# registers around them. Their clock pins leave the clock net here, and post_cts.tcl hangs
# each one on the register tree next to it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "Clock: [llength $::sram_clock_pins] macro clock pins held back from the tree"
