# issue loop budget
# The specification keeps 40 ps of the issue loop for the strict-ordering
# change, and `make check-design` fails a database whose loop has less at SS.
# The flow's setup repairs mend only negative slack, so without a budget they
# leave the loop where placement and the clock tree put it: the entries'
# clock gates see the clock about 120 ps ahead of the issue stage's registers,
# and in r18 the loop ended at +41.1 ps with its high-fanout nets unrepaired.
# While a repair runs, the loop's endpoints carry LOOP_BUDGET ps of setup
# uncertainty on top of the clock's, so that the repair leaves the loop that
# much slack. The budget is taken off again before the stage writes its
# constraints, so that no written SDC, report or check sees it.

proc loop_budget_pins {} {
  set pins [get_pins -quiet {u_tracker.g_entry*u_gate.u_icg/CLK u_credit.slice_room*/CLK u_credit.channel_room*/CLK}]
  if {[llength $pins] != 40 + 40 + 8} {
    error "found [llength $pins] issue loop clock pins, not 88"
  }
  return $pins
}

# The clock's own setup uncertainty, from the signed-off constraints.
set ::loop_budget_sdc [file normalize [file join [file dirname [info script]] .. .. constraints hai_func.sdc]]
proc loop_budget_clock_uncertainty {} {
  set sdc $::loop_budget_sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $text -> value]} {
    error "no setup uncertainty of clk in $sdc"
  }
  return $value
}

proc loop_budget_apply {} {
  set uncertainty [expr {[loop_budget_clock_uncertainty] + $::env(LOOP_BUDGET)}]
  set_clock_uncertainty -setup $uncertainty [loop_budget_pins]
  utl::info FLW 940 "Issue loop endpoints timed with $uncertainty ps of setup uncertainty ($::env(LOOP_BUDGET) ps of loop budget)."
}

proc loop_budget_remove {} {
  unset_clock_uncertainty -setup [loop_budget_pins]
  utl::info FLW 941 "Issue loop budget taken off."
}
