# registers on clock trunk nets
# The tree builder can leave a register on a branch net that also drives the
# next level's buffers. Such a net spans its whole subtree, so the register
# sees the clock one buffer early and with the slew of the far end of a long
# wire: in run r05, three skid-buffer registers on the second level of their
# gated trees saw 108 ps at TT against a limit of 60. Each such register moves
# to the leaf net of the same subtree whose driver stands nearest to it; the
# leaf is behind the same gate, so the register's clock is unchanged in
# function. Returns the nets whose pins changed.

# Clock nets below the port, with their drivers' kind: the loads of each net
# split into buffers that carry registers further down, and register clock
# pins.
proc clock_sink_nets {block} {
  set loads [dict create]
  set queue [list [[$block findBTerm clk] getNet]]
  set order {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend order $net
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match ICG* $name]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $name]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $iterm
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend buffers [list $inst $output [string match ICG* $name]]
        lappend queue $output
      }
    }
    dict set loads [$net getId] [list $net $buffers $registers]
  }
  # registers below each net
  set below [dict create]
  foreach net [lreverse $order] {
    lassign [dict get $loads [$net getId]] - buffers registers
    set count [llength $registers]
    foreach buffer $buffers {
      incr count [dict get $below [[lindex $buffer 1] getId]]
    }
    dict set below [$net getId] $count
  }
  return [list $loads $below]
}

# the leaf nets reached from a net through buffers only, not through a gate
proc clock_leaves {loads below net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lassign [dict get $loads [$current getId]] - buffers registers
    set carrying 0
    foreach buffer $buffers {
      lassign $buffer inst output gate
      if {[dict get $below [$output getId]] == 0} {
        continue
      }
      incr carrying
      if {!$gate} {
        lappend queue $output
      }
    }
    if {$carrying == 0 && [llength $registers] && $current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc move_trunk_sinks {block} {
  lassign [clock_sink_nets $block] loads below
  set touched [dict create]
  set moved 0
  dict for {id entry} $loads {
    lassign $entry net buffers registers
    set carrying 0
    foreach buffer $buffers {
      if {[dict get $below [[lindex $buffer 1] getId]] > 0} {
        incr carrying
      }
    }
    if {$carrying == 0 || [llength $registers] == 0} {
      continue
    }
    set leaves [clock_leaves $loads $below $net]
    if {![llength $leaves]} {
      utl::warn FLW 945 "No leaf below [$net getName] for its [llength $registers] registers."
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        set driver [$leaf getFirstOutput]
        lassign [$driver getAvgXY] - dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      utl::info FLW 946 [format "Register %s moves from trunk net %s to leaf net %s, %.1f um from its driver." \
        [[$iterm getInst] getName] [$net getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
      dict set touched [$net getName] $net
      dict set touched [$best getName] $best
      incr moved
    }
  }
  utl::info FLW 947 "Registers moved from clock trunk nets to leaf nets: $moved."
  return [dict values $touched]
}
