# macro clock pins
# The tree builder would give the macros a subtree of their own, balanced
# apart from the registers. Their clock pins come off the clock here and go
# onto the register tree once it is built, a few levels ahead of the leaves.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "Took [llength $::macro_clock_pins] macro clock pins off the clock for the tree."
