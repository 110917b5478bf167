# early macro clock
# Each macro gets a clock buffer of its own at its clock pin, fed from the
# ungated tree net whose loads see the clock closest to 60 ps ahead of the
# registers' mean at the fast corner, which covers the macros' input hold.
# Nets further from the pin are taken only when no near one comes within
# 10 ps. The buffer keeps the macro pins' 25 fF off the tree's own nets.
proc tree_net_at {tree_nets x y target} {
  set best ""
  foreach reach {30 60 120 1000} {
    set limit [ord::microns_to_dbu $reach]
    foreach candidate $tree_nets {
      lassign $candidate net time loads
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= $limit} {
          if {$best eq "" || abs($time - $target) < abs([lindex $best 1] - $target)} {
            set best $candidate
          }
          break
        }
      }
    }
    if {$best ne "" && abs([lindex $best 1] - $target) <= 10.0} {
      break
    }
  }
  return [lindex $best 0]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins [all_registers -edge_triggered -clock_pins]
set arrivals [lmap pin $register_pins {get_property $pin arrival_min_rise}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - 60.0}]

set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads]} {
    set times [lmap iterm $loads {get_property [get_pins [$iterm getName]] arrival_min_rise}]
    lappend tree_nets [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $loads]
  }
}

# The buffer and its wires are first taken as 15 ps, then as measured on
# each pass, since the chosen net's own wire to the macro adds to them.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffers {}
set index 0
foreach inst_name [lsort -unique [lmap pin $::macro_clock_pins {lindex $pin 0}]] {
  set inst [$block findInst $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $::macro_clock_pins {
    if {[lindex $pin 0] eq $inst_name} {
      set iterm [$inst findITerm [lindex $pin 1]]
      $iterm connect $net
    }
  }
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tree_net [tree_net_at $tree_nets $x $y [expr {$target - 15.0}]]
  [$buffer findITerm A] connect $tree_net
  lappend macro_buffers [list $buffer $iterm $x $y]
  incr index
}
estimate_parasitics -placement

set net_times {}
foreach candidate $tree_nets {
  dict set net_times [lindex $candidate 0] [lindex $candidate 1]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach entry $macro_buffers {
    lassign $entry buffer iterm x y
    set input [$buffer findITerm A]
    set offset [expr {[get_property [get_pins [$iterm getName]] arrival_min_rise]
      - [dict get $net_times [$input getNet]]}]
    set net [tree_net_at $tree_nets $x $y [expr {$target - $offset}]]
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
}

set macro_times [lmap pin $::macro_clock_pins {get_property [get_pins [join $pin /]] arrival_min_rise}]
set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
utl::info FLW 931 [format "Macro clock pins see the clock %.0f to %.0f ps, %.0f ps ahead of the registers' mean of %.0f ps at the fast corner." \
  [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
  [expr {$register_mean - $macro_mean}] $register_mean]

# port budgets
# The port delays count from the registers' mean clock arrival, which is known
# only now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# scan inputs
# Each chain's first scan input hangs straight on its port, where the hold
# repair left one 67 ps short. A buffer at each scan_in port gives the repair
# a cell to work from.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$bterm getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# timing repair
# Nearly every scan input needs hold delay. The platform bars the delay cells
# (HB*xp67) along with its weak logic cells, and they are freed for this
# repair, where one of them replaces a chain of two or three BUFx2.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
detailed_placement
check_placement -verbose
