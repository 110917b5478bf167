# The repair stage's edit on the routed base: it writes the edited database
# (6_0_repair_placed.odb) and the list of nets whose wires it changed
# (6_0_repair_nets.txt), which repair_route.tcl routes again; an empty list
# means that nothing is routed.
source $::env(SCRIPTS_DIR)/util.tcl

# routed base database and its parasitics
# The make target copies the base's final database and parasitics into the
# stage's folder and runs the threshold-voltage step on them first, so that
# the edit sees only what swaps could not mend.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::extracted_parasitics 1

# The port delays count from the registers' mean clock arrival only once the
# flag is set and the clock wires have their parasitics, so the constraints
# are read again after the extracted parasitics.
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Read once, the parasitics serve the slow corner only and the fast corner's
# hold reads about 6 ps off, so each corner reads them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]

# starting point
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
remove_fillers

# cells as routed
# Every instance of the base is locked, so that legalization moves only what
# the repairs add or resize.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# registers on clock trunk nets
# A register that the tree left on a trunk net sees the slew of the far end
# of its wire; it moves to the nearest leaf net of the same subtree, and both
# nets are routed again.
source $::env(CLOCK_SINKS_TCL)
set clock_nets [move_trunk_sinks $block]

# registers far from their leaf's driver
# In r10's base every register of a leaf stood within 60 um of its driver
# but five, at 79 to 132 um, one of which read 100 ps of clock slew at TT;
# those move to a nearer leaf of the same subtree.
lappend clock_nets {*}[move_stray_sinks $block 60]

# scan-out port buffers
# The chains are stitched after port buffering, so the last flop of most
# chains drives its scan_out port directly.
set scan_out_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name [$bterm getName]_port_buffer
  incr scan_out_buffers
}
puts "scan-out port buffers: $scan_out_buffers"

# new and changed cells
# Only these are legalized, and their nets are routed again.
proc changed_insts {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# slew on the extracted wires
# Leaf nets of the scan-enable tree, with 40 to 80 flops each, passed at
# global route and miss the slew limit once extracted. The resizer estimates
# its own parasitics and does not see these misses, so the drivers of every
# net with a miss on the extracted wires get the strongest buffer instead.
# A route of the whole block moves extracted slews by up to 20 ps: the net
# that drives place8674 to place8680 read 306.6 ps on r19's first base route
# and 324.7 ps after its repair stage's fresh route. So when the stage routes
# anyway (a cell or clock net changed, or a hold or slew miss is left), the
# drivers of nets within slew_margin of the limit are upsized too.
set slew_limit 320
set slew_margin 20
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
proc slew_drivers {names report limit} {
  set_max_transition $limit [current_design]
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set drivers [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> inst_name pin_name]} {
      continue
    }
    if {![dict exists $names $inst_name]} {
      continue
    }
    set net [[[dict get $names $inst_name] findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  close $channel
  return $drivers
}
set drivers [slew_drivers $names [file join $::env(REPORTS_DIR) repair_slew.rpt] $slew_limit]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength [changed_insts $block $before]] || [llength $clock_nets] || $worst_hold < 0
    || [dict size $drivers]} {
  set drivers [slew_drivers $names [file join $::env(REPORTS_DIR) repair_slew_margin.rpt] \
    [expr {$slew_limit - $slew_margin}]]
  puts "the stage routes: drivers of nets over [expr {$slew_limit - $slew_margin}] ps are upsized"
}
# the library's limit, which is the specification's data slew limit
set_max_transition $slew_limit [current_design]
set upsized 0
foreach inst [dict values $drivers] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master -> flavor]} {
    puts "slew miss driven by $master ([$inst getName]) is left to the resizer"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavor]
  incr upsized
}
puts "slew drivers upsized: $upsized"
repair_design -verbose

# hold at the fast corner
# The threshold-voltage step has mended what swaps can. Hold buffers need a
# route, so they come only when something else changed or an endpoint is
# still below zero, and then keep a small margin for the route's changes.
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength [changed_insts $block $before]] || [llength $clock_nets] || $worst_hold < 0} {
  # The hold buffers keep the issue loop's budget as well as setup.
  source [file join [file dirname [info script]] loop_budget.tcl]
  loop_budget_apply
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
  loop_budget_remove
} else {
  puts [format "worst hold %.2f ps with nothing else changed: no hold buffers" $worst_hold]
}
set changed [changed_insts $block $before]
puts "new or changed instances: [llength $changed]"

detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# their nets are routed again
set touched [dict create]
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental

# The edited database and the nets to route are kept, so that a detailed
# route that stops can be started again from them.
write_db $::env(RESULTS_DIR)/6_0_repair_placed.odb
set channel [open $::env(RESULTS_DIR)/6_0_repair_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
