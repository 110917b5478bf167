# Spare cells of a database, by kind.
# The spares are the instances that flow/scripts/spares.tcl places:
# spare_<island>_tie, spare_<island>_<kind>_<n> and spare_<island>_flop_<n>,
# with each island's tie net spare_<island>_low. For each kind the report
# counts the cells, their threshold voltages, those that are dont_touch and
# those that a change has connected: a gate with an input on another net than
# its island's tie, or an output that drives a net, and a flop whose D is not
# on its tie net. Unused gates and ties must be dont_touch, no flop may be,
# no spare input may be without a net, and each flop's clock must reach the
# clock port through buffers and inverters alone, with no clock gate.
#
# SPARE_DATABASE: the database. SPARE_REPORT: the report file.
# The last line is SPARES PASS or SPARES FAIL; on a failure, or with no
# spare in the database, the script stops with an error.

foreach name {SPARE_DATABASE SPARE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare report: $name is not set"
  }
}
if {![file readable $::env(SPARE_DATABASE)]} {
  error "spare report: database $::env(SPARE_DATABASE) not found"
}
read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]

# The clock of a spare flop, traced from its CLK pin through the tree's
# buffers and inverters: "port" when it reaches the clock port with no clock
# gate on the way, "gated" at a clock gate, "open" at a pin without a net or
# a driver.
proc spare_clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return open
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    set next ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set next $candidate
      }
    }
    if {$next eq "" || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "through $master"
    }
    set iterm $next
  }
  return "deeper than 64 cells"
}

set kinds {}
set islands [dict create]
set clock_sources [dict create]
set problems {}
set floating 0
set tied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_(tie|flop_\d+|[a-z0-9]+_\d+)$} $name -> island role]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> kind flavor]} {
    lappend problems "$name: master $master is not an ASAP7 cell"
    continue
  }
  dict incr islands $island 0
  if {[string match flop_* $role]} {
    dict incr islands $island
  }
  foreach field {count used dont_touch L R SL} {
    if {![dict exists $kinds $kind $field]} {
      dict set kinds $kind $field 0
    }
  }
  dict set kinds $kind count [expr {[dict get $kinds $kind count] + 1}]
  dict set kinds $kind $flavor [expr {[dict get $kinds $kind $flavor] + 1}]
  set touch [$inst isDoNotTouch]
  if {$touch} {
    dict set kinds $kind dont_touch [expr {[dict get $kinds $kind dont_touch] + 1}]
  }

  set tie_name spare_${island}_low
  set used 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        incr floating
        lappend problems "$name/$pin: input without a net"
      } elseif {[$net getName] eq $tie_name} {
        incr tied
      } elseif {$role ne "tie" && ![string match flop_* $role]} {
        set used 1
      } elseif {[string match flop_* $role] && $pin eq "D"} {
        set used 1
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && $role ne "tie" && ![string match flop_* $role]} {
      set used 1
    }
  }
  if {$used} {
    dict set kinds $kind used [expr {[dict get $kinds $kind used] + 1}]
  }
  if {[string match flop_* $role]} {
    set source [spare_clock_source [$inst findITerm CLK]]
    dict incr clock_sources $source
    if {$source ne "port"} {
      lappend problems "$name: clock pin $source"
    }
    if {$touch} {
      lappend problems "$name: spare flop is dont_touch"
    }
  } elseif {!$used && !$touch} {
    lappend problems "$name: unused spare [expr {$role eq "tie" ? "tie" : "gate"}] is not dont_touch"
  }
}

set channel [open $::env(SPARE_REPORT) w]
set out [list $channel stdout]
proc both {lines} {
  foreach stream $::out {
    puts $stream $lines
  }
}
both "spare cells of $::env(SPARE_DATABASE)"
both [format "%-10s %6s %6s %10s %5s %5s %5s" kind cells used dont_touch L R SL]
set total 0
set total_used 0
foreach kind [lsort [dict keys $kinds]] {
  set k [dict get $kinds $kind]
  both [format "%-10s %6d %6d %10d %5d %5d %5d" $kind [dict get $k count] [dict get $k used] \
    [dict get $k dont_touch] [dict get $k L] [dict get $k R] [dict get $k SL]]
  incr total [dict get $k count]
  incr total_used [dict get $k used]
}
both [format "%-10s %6d %6d" total $total $total_used]
set by_flops [dict create]
dict for {island flops} $islands {
  dict incr by_flops $flops
}
set shape {}
foreach flops [lsort -integer [dict keys $by_flops]] {
  lappend shape "[dict get $by_flops $flops] with $flops"
}
both "islands: [dict size $islands] ([join $shape {, }] flops)"
both "spare inputs on their island's tie: $tied; without a net: $floating"
set sources {}
dict for {source count} $clock_sources {
  lappend sources "$count $source"
}
both "spare flops' clocks, traced through the tree's buffers to: [join $sources {, }]"
foreach problem [lrange $problems 0 19] {
  both "problem: $problem"
}
if {[llength $problems] > 20} {
  both "problem: [expr {[llength $problems] - 20}] more"
}
if {$total == 0} {
  both "SPARES FAIL no spare cell in the database"
} elseif {[llength $problems]} {
  both "SPARES FAIL [llength $problems] problems"
} else {
  both "SPARES PASS"
}
close $channel
if {$total == 0 || [llength $problems]} {
  error "spare report: SPARES FAIL"
}
