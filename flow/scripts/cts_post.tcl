# gated branches
# The tree builder hangs each clock gate earlier than a register by what it
# estimates for the gate and the subtree below it, and overshoots, so that the
# registers behind a gate see the clock ahead of the free ones. Each gate whose
# registers lead the free registers' mean at the fast corner gets buffers at
# its clock pin, and one whose registers lag moves up its tree.
proc clock_branches {block} {
  # Returns the free registers' clock pins and, for each gate, the gate and its
  # registers' clock pins.
  set free {}
  set gates {}
  set queue [list [list [[$block findBTerm clk] getNet] ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        dict set gates [$inst getName] {}
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [$inst getName]]
        }
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $gate]
        }
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$gate eq ""} {
          lappend free [$iterm getName]
        } else {
          dict lappend gates $gate [$iterm getName]
        }
      }
    }
  }
  return [list $free $gates]
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property [get_pins $pin] arrival_min_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# registers that the tree builder left on trunk nets go to a leaf first
source $::env(CLOCK_SINKS_TCL)
report_sink_distances $block "as built"
move_trunk_sinks $block

# registers far from their leaf's driver
# The tree builder's clusters can hold a register far from the rest of its
# leaf: in run r10 five stood 79 to 132 um from their leaf's driver (one read
# 100 ps of clock slew at TT once routed) and 118 more over 30 um. Each one
# over 30 um moves to a leaf of the same subtree whose driver is at most half
# as far.
move_stray_sinks $block 30
report_sink_distances $block "after the moves"
estimate_parasitics -placement

# The registers behind the small gates lag the free ones, at the slow corner
# by about three times as much as at the fast one, since the gate's delay
# grows faster than a buffer's. The free registers' tree therefore takes
# buffers at its root until it meets the median lagging gate at the fast
# corner, and every gate whose registers then lead gets buffers at its clock
# pin.
proc add_delay {block master pin count} {
  # Puts count buffers in front of an input pin, beside its instance.
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set tree_net [$pin getNet]
    set buffer [odb::dbInst_create $block $master clock_delay_$::delay_buffers]
    set net [odb::dbNet_create $block clock_delay_net_$::delay_buffers]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::delay_buffers
  }
}

proc gated_lead {block} {
  # Returns the free mean, the gated registers' lead over it and each gate's.
  lassign [clock_branches $block] free gates
  set free_mean [mean_arrival $free]
  set gated {}
  set leads {}
  dict for {gate pins} $gates {
    if {[llength $pins]} {
      lappend gated {*}$pins
      dict set leads $gate [expr {$free_mean - [mean_arrival $pins]}]
    }
  }
  return [list $free $free_mean [expr {$free_mean - [mean_arrival $gated]}] $leads]
}

# The free tree's root is the buffer on the clock port's net whose subtree
# holds the first free register.
proc free_root {block free_pin} {
  set iterm [$block findITerm $free_pin]
  set root ""
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set root [[$driver getInst] findITerm A]
    set net [$root getNet]
  }
  return $root
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::delay_buffers 0
lassign [gated_lead $block] free free_mean lead leads
utl::info FLW 932 [format "Gated registers lead the free ones by %.1f ps at the fast corner, gates %.1f to %.1f ps." \
  $lead [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
set lags [lsort -real [lmap gate_lead [dict values $leads] {expr {$gate_lead < 0 ? $gate_lead : [continue]}}]]
set target [expr {[llength $lags] ? [lindex $lags [expr {[llength $lags] / 2}]] : 0.0}]
set root [free_root $block [lindex $free 0]]
if {$target < -4.0 && $root ne ""} {
  add_delay $block $delay_master $root 1
  estimate_parasitics -placement
  set before $free_mean
  lassign [gated_lead $block] free free_mean after leads
  set step [expr {$free_mean - $before}]
  set count [expr {int(floor((-$target - $step) / $step + 0.5))}]
  add_delay $block $delay_master $root $count
  estimate_parasitics -placement
  utl::info FLW 935 [format "The free tree's root takes %d buffers of %.1f ps, for the lagging gates' median of %.1f ps." \
    [expr {$count + 1}] $step $target]
}
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [gated_lead $block] free free_mean lead leads
  utl::info FLW 932 [format "Gated registers lead the free ones by %.1f ps at the fast corner, gates %.1f to %.1f ps." \
    $lead [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
  set added 0
  dict for {gate gate_lead} $leads {
    set count [expr {int(floor($gate_lead / 10.0 + 0.5))}]
    if {$count > 0} {
      add_delay $block $delay_master [[$block findInst $gate] findITerm CLK] $count
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 933 "$::delay_buffers delay buffers balance the gated and free registers."

# early macro clock
# Each macro gets a clock buffer of its own at its clock pin, fed from the
# ungated tree net whose loads see the clock closest to a set lead ahead of
# the registers' mean at the fast corner, which covers the macros' input hold.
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
# The lead is aimed at 60 ps on these estimates, although extraction read
# 25 ps more in r10 (56 and 81 ps, against the design's window of 40 to 80).
# Aimed at 35 ps in r13, the buffers of the macros at the die's edges found
# no tree net of that time within 60 um: the nets near them are the fifth
# level (about 205 ps) and the leaves (about 224), the nearer levels sit at
# the centre, and the macros' clock then spread over 156 to 260 ps. The
# repair stage's threshold-voltage step trims a lead over 70 ps.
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
  # The balance's delay buffers are weak, and a macro's buffer on one of their
  # nets would slow the registers behind it.
  set driver [$net getFirstOutput]
  if {[llength $loads] && ($driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]])} {
    set times [lmap iterm $loads {get_property [get_pins [$iterm getName]] arrival_min_rise}]
    lappend tree_nets [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $loads]
  }
}

# The buffer and its wires are first taken as 15 ps, then as measured on
# each pass, since the chosen net's own wire to the macro adds to them. The
# buffer stands at the chosen net's load nearest the macro and drives the
# wire to it, since that wire on a net high in the tree slowed every register
# below it by 26 ps.
proc nearest_load {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $load_x $load_y]
      }
    }
  }
  return [lrange $best 1 2]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
  set tree_net [tree_net_at $tree_nets $x $y [expr {$target - 15.0}]]
  $buffer setLocation {*}[nearest_load $tree_net $x $y]
  $buffer setPlacementStatus PLACED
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
      $buffer setLocation {*}[nearest_load $net $x $y]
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
source [file join [file dirname [info script]] loop_budget.tcl]
loop_budget_apply
repair_timing_helper
loop_budget_remove
detailed_placement
check_placement -verbose
