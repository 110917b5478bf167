# issue loop budget
# The specification keeps 40 ps of the issue loop for the strict-ordering
# change, and `make check-design` fails a database whose loop has less at SS.
# The entries' clock gates see the clock about 120 ps ahead of the issue
# stage's registers, and the flow's setup repairs mend only negative slack,
# so without a budget they leave the loop's data path as placement put it.
# While a repair runs, the loop's endpoints carry LOOP_BUDGET ps of setup
# uncertainty on top of the clock's, so that the repair leaves the loop that
# much slack. The budget is taken off again before the stage writes its
# constraints, so that no written SDC, report or check sees it.
#
# An uncertainty set on a pin of the clock network holds for every register
# below it, for setup and for hold, and a pin given only a setup figure has
# no hold uncertainty at all. So the endpoints' clock pins (the entries'
# clock gates and the room flags) get the clock's hold figure with the
# budgeted setup figure, and the gates' outputs get the clock's own figures
# back for the registers that they clock.

proc loop_budget_find {patterns count} {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] != $count} {
    error "found [llength $pins] pins for $patterns, not $count"
  }
  return $pins
}

# the endpoints' clock pins, and the clock gates' outputs
proc loop_budget_pins {} {
  return [loop_budget_find {u_tracker.g_entry*u_gate.u_icg/CLK u_credit.slice_room*/CLK u_credit.channel_room*/CLK} \
    [expr {40 + 40 + 8}]]
}
proc loop_budget_gated {} {
  return [loop_budget_find {u_tracker.g_entry*u_gate.u_icg/GCLK} 40]
}

# The clock's own setup and hold uncertainty, from the signed-off constraints.
set ::loop_budget_sdc [file normalize [file join [file dirname [info script]] .. .. constraints hai_func.sdc]]
proc loop_budget_clock_uncertainty {} {
  set channel [open $::loop_budget_sdc]
  set text [read $channel]
  close $channel
  foreach kind {setup hold} {
    if {![regexp "set_clock_uncertainty -$kind (\[0-9.\]+) \\\[get_clocks clk\\\]" $text -> value]} {
      error "no $kind uncertainty of clk in $::loop_budget_sdc"
    }
    lappend figures $value
  }
  return $figures
}

proc loop_budget_apply {} {
  lassign [loop_budget_clock_uncertainty] setup hold
  set budgeted [expr {$setup + $::env(LOOP_BUDGET)}]
  set pins [loop_budget_pins]
  set gated [loop_budget_gated]
  set_clock_uncertainty -setup $budgeted $pins
  set_clock_uncertainty -hold $hold $pins
  set_clock_uncertainty -setup $setup $gated
  set_clock_uncertainty -hold $hold $gated
  utl::info FLW 940 "Issue loop endpoints timed with $budgeted ps of setup uncertainty ($::env(LOOP_BUDGET) ps of loop budget)."
}

proc loop_budget_remove {} {
  set pins [concat [loop_budget_pins] [loop_budget_gated]]
  unset_clock_uncertainty -setup $pins
  unset_clock_uncertainty -hold $pins
  utl::info FLW 941 "Issue loop budget taken off."
}
