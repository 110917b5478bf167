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

# registers far from their leaf's driver
# The tree builder can also put a register into a leaf whose other loads stand
# far away: in run r10, one read-buffer register of a gated tree sat 130 um
# from the driver of its leaf, beside the drivers of other leaves of the same
# tree, and its clock pin read 100 ps at TT against the limit of 60. A
# register further than limit_um from its leaf's driver moves to the leaf of
# the same subtree (below the same gate, or below the port) whose driver stands
# nearest to it, when that driver is at most half as far. Returns the nets
# whose pins changed.
proc move_stray_sinks {block limit_um} {
  lassign [clock_sink_nets $block] loads below
  set dbu [$block getDbUnitsPerMicron]
  # the net each buffer's or gate's output hangs from
  set parent [dict create]
  dict for {id entry} $loads {
    lassign $entry net buffers registers
    foreach buffer $buffers {
      lassign $buffer inst output gate
      dict set parent [$output getId] [list $net $gate]
    }
  }
  set subtree_leaves [dict create]
  set touched [dict create]
  set moved 0
  set far 0
  dict for {id entry} $loads {
    lassign $entry net buffers registers
    set carrying 0
    foreach buffer $buffers {
      if {[dict get $below [[lindex $buffer 1] getId]] > 0} {
        incr carrying
      }
    }
    if {$carrying > 0 || [llength $registers] == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $limit_um * $dbu} {
        continue
      }
      incr far
      # the root of the subtree: up through buffers, to a gate's output or the port's net
      set root $net
      while {[dict exists $parent [$root getId]]} {
        lassign [dict get $parent [$root getId]] up gate
        if {$gate} {
          break
        }
        set root $up
      }
      if {![dict exists $subtree_leaves [$root getId]]} {
        dict set subtree_leaves [$root getId] [clock_leaves $loads $below $root]
      }
      set best ""
      set best_distance 0
      foreach leaf [dict get $subtree_leaves [$root getId]] {
        set leaf_driver [$leaf getFirstOutput]
        lassign [$leaf_driver getAvgXY] - lx ly
        set leaf_distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $leaf_distance < $best_distance} {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
      if {$best eq "" || $best eq $net || 2 * $best_distance > $distance} {
        utl::warn FLW 951 [format "Register %s stays on %s, %.1f um from its driver: no leaf of its subtree is half as far." \
          [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      utl::info FLW 952 [format "Register %s moves from leaf net %s (%.1f um from its driver) to leaf net %s (%.1f um)." \
        [[$iterm getInst] getName] [$net getName] [expr {double($distance) / $dbu}] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
      dict set touched [$net getName] $net
      dict set touched [$best getName] $best
      incr moved
    }
  }
  utl::info FLW 953 "Registers further than $limit_um um from their leaf's driver: $far; moved to a nearer leaf: $moved."
  return [dict values $touched]
}

# distances of the registers from their leaf's driver, in bins
proc report_sink_distances {block label} {
  lassign [clock_sink_nets $block] loads below
  set dbu [$block getDbUnitsPerMicron]
  set edges {10 20 30 45 60 90}
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  set worst 0.0
  dict for {id entry} $loads {
    lassign $entry net buffers registers
    set carrying 0
    foreach buffer $buffers {
      if {[dict get $below [[lindex $buffer 1] getId]] > 0} {
        incr carrying
      }
    }
    set driver [$net getFirstOutput]
    if {$carrying > 0 || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
      set worst [expr {max($worst, $distance)}]
      set bin 0
      while {$bin < [llength $edges] && $distance > [lindex $edges $bin]} {
        incr bin
      }
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
  }
  set text {}
  set low 0
  foreach edge $edges count [lrange $counts 0 end-1] {
    lappend text "$low-$edge um: $count"
    set low $edge
  }
  lappend text "over $low um: [lindex $counts end]"
  utl::info FLW 955 [format "Register distance from its leaf's driver, %s: %s; worst %.1f um." $label [join $text ", "] $worst]
}
