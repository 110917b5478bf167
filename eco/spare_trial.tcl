source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco.tcl]

read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
eco_unclash_names $block
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# islands in the routed base's free sites
source $::env(SPARES_TCL)
check_placement -verbose

# ungated clock nets
# Nets reached from the clock port through buffers and inverters alone. A
# clock gate's output and what lies below it are left out.
set ungated [dict create]
set frontier [list [[$block findBTerm clk] getNet]]
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $ungated [$net getName]]} {
    continue
  }
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      set output [eco_output $inst]
      if {$output ne "NULL"} {
        lappend frontier $output
      }
    }
  }
}

# anchors
# Each spare flop takes the clock leaf and scan-enable net of the nearest
# register on an ungated leaf, and follows it in its chain.
set anchors {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]] == 0} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [dict exists $ungated [$clock getName]] && [$clock getName] ne [[[$block findBTerm clk] getNet] getName]} {
      lappend anchors [list $inst {*}[$inst getLocation]]
    }
  }
}
utl::info ECO 60 "[llength $anchors] registers sit on ungated clock leaves."

set table $::env(ECO_SCAN_TABLE)
set new_table [file join $::env(REPORTS_DIR) scan_chains.rpt]
set touched [dict create]
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set best {}
  foreach anchor $anchors {
    set distance [expr {abs([lindex $anchor 1] - $x) + abs([lindex $anchor 2] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $anchor 0]]
    }
  }
  set anchor [lindex $best 1]
  foreach pin {CLK SE SI} {
    set old [[$flop findITerm $pin] getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      [$flop findITerm $pin] disconnect
      $old setDoNotTouch $held
    }
  }
  [$flop findITerm CLK] connect [[$anchor findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]

  set anchor_out [[$anchor findITerm QN] getNet]
  lassign [eco_scan_next $anchor_out] successor chain
  set state [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $state
  [$flop findITerm SI] connect $anchor_out
  $successor disconnect
  $successor connect $state
  eco_scan_table $table $new_table $chain [$anchor getName] [$flop getName] 1
  set table $new_table
  foreach net [list [[$flop findITerm CLK] getNet] [[$flop findITerm SE] getNet] $anchor_out $state] {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}

set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr cells_moved
  }
}
puts "cells moved: $cells_moved"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_0_repair_placed.odb
set channel [open $::env(RESULTS_DIR)/6_0_repair_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
