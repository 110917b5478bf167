source [file join [file dirname [info script]] check_common.tcl]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc scan_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$iterm getInst]]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set database [required_env DATABASE]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# utilization
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
check utilization [expr {abs($utilization - 46.0) <= 2.0}] [format %.1f%% $utilization] 46+-2%

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
check die_ratio [expr {abs($ratio / 1.6 - 1.0) <= 0.01}] [format %.3f $ratio] 1.600+-1%

# The core edges snap down to whole sites and rows, so north and east may
# sit up to one site or row further in.
set row [lindex [$block getRows] 0]
set site [$row getSite]
set margins [list \
  [microns [expr {[$core xMin] - [$die xMin]}]] \
  [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] \
  [microns [expr {[$die yMax] - [$core yMax]}]]]
set slack [list [microns [$site getWidth]] [microns [$site getHeight]] \
  [microns [$site getWidth]] [microns [$site getHeight]]]
set inside 1
foreach margin $margins step $slack {
  if {$margin < 2.0 - 0.001 || $margin >= 2.0 + $step} {
    set inside 0
  }
}
check core_margin $inside [join [lmap margin $margins {format %.3f $margin}] /]um 2um

# macro keep-outs
# Rows are cut around every macro by the halo of the tap cell step, and hard
# placement blockages keep cells out of the channels. Global placement may
# still leave cells in them, so cells are judged once they sit on the rows.
set halo_x [ord::microns_to_dbu [lindex [flow_setting MACRO_ROWS_HALO_X] 0]]
set halo_y [ord::microns_to_dbu [lindex [flow_setting MACRO_ROWS_HALO_Y] 0]]
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set keep_outs $halos
set blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockages
  }
}

set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $halos {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr rows_inside
      break
    }
  }
}

set off_rows 0
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    incr off_rows
  }
  foreach area $keep_outs {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
set value ${rows_inside}_rows_${intruders}_cells_in_[llength $macros]_halos_and_${blockages}_blockages
if {$off_rows > 0} {
  puts "$off_rows cells are not yet on rows, so cells in keep-outs are not judged"
  set intruders 0
  append value _cells_not_judged
}
check keep_outs [expr {[llength $macros] > 0 && $rows_inside == 0 && $intruders == 0}] $value 0_rows_0_cells

# pin sides
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match ioa_* $name]} {
    set placed [expr {[$box yMax] == [$die yMax]}]
  } elseif {[string match mesh_* $name]} {
    set placed [expr {[$box yMin] == [$die yMin]}]
  } else {
    set placed [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= [ord::microns_to_dbu 20]}]
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || !$placed} {
    if {$misplaced < 5} {
      puts "pin $name at [format %.2f [microns $x]] [format %.2f [microns [$box yMin]]] is on the wrong edge"
    }
    incr misplaced
  }
}
check pin_sides [expr {$misplaced == 0}] ${misplaced}_misplaced 0_misplaced

# macro orientation
# Each macro's pin edge must face open core at least a channel wide, not the
# core edge or another macro.
set channel [ord::microns_to_dbu 30]
set facing_wrong 0
set gaps {}
foreach macro $macros {
  set box [$macro getBBox]
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east > 0 || $west + $east == 0} {
    puts "macro [$macro getName] has no single pin edge"
    incr facing_wrong
    continue
  }
  if {$west > 0} {
    set gap [expr {[$box xMin] - [$core xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$other_box xMax] <= [$box xMin]
          && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
      }
    }
  } else {
    set gap [expr {[$core xMax] - [$box xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$other_box xMin] >= [$box xMax]
          && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
      }
    }
  }
  lappend gaps [microns $gap]
  if {$gap < $channel} {
    puts "macro [$macro getName] faces [format %.1f [microns $gap]] um of open core with its pins"
    incr facing_wrong
  }
}
check macro_orientation [expr {[llength $macros] > 0 && $facing_wrong == 0}] \
  ${facing_wrong}_of_[llength $macros]_facing_less_than_30um 0

# M7 stripes
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$m7 eq "NULL" || $grid eq "NULL"} {
  error "no M7 track grid"
}
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box getDY] >= 0.9 * [$core dy]} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set tracks [lmap x [$grid getGridX] {
  expr {$x >= [$die xMin] && $x <= [$die xMax] ? $x : [continue]}
}]
set kept 0
foreach x $tracks {
  foreach stripe $stripes {
    if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 1]} {
      incr kept
      break
    }
  }
}
set share [expr {[llength $tracks] ? 100.0 * $kept / [llength $tracks] : 0.0}]
check m7_tracks_kept [expr {$share >= 100.0 / 3 - 0.5}] [format %.1f%%_of_%d $share [llength $tracks]] 33.3%

set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      foreach stripe $stripes {
        if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} {
          incr straps
          break
        }
      }
    }
  }
}
check m7_stripes_without_straps [expr {$straps == 0}] ${straps}_straps 0_straps

# routing layers
set top_layer [flow_setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer M7] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr above
      break
    }
  }
}
check routing_layers [expr {$top_layer eq "M7" && $above == 0}] \
  ${top_layer}_${above}_above M7_0_above

# scan chains
set reset_net [[$block findBTerm rst_n] getNet]
while {[llength [$reset_net getITerms]] == 1
       && [regexp {^BUF} [[[[lindex [$reset_net getITerms] 0] getInst] getMaster] getName]]} {
  set buffer [[lindex [$reset_net getITerms] 0] getInst]
  set reset_net [[lindex [lmap iterm [$buffer getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }] 0] getNet]
}
set sync_first {}
foreach iterm [$reset_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    lappend sync_first [$iterm getInst]
  }
}
if {[llength $sync_first] != 1} {
  error "[llength $sync_first] flops sample rst_n"
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set chains 0
set lengths {}
set broken 0
set stitched 0
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    incr broken
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set seen {}
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind term
    if {$kind eq "port"} {
      set end [$term getName]
      break
    }
    if {[dict exists $seen $term]} {
      break
    }
    dict set seen $term 1
    dict incr scan_flops $term
    set last $term
    incr length
    set net [[$term findITerm QN] getNet]
  }
  if {$length > 0} {
    incr stitched
  }
  if {$end eq "scan_out\[$index\]"} {
    incr chains
    lappend lengths $length
    if {$last eq $sync_first} {
      puts "chain $index ends on a flop that samples rst_n"
      incr broken
    }
  } else {
    incr broken
  }
}
set unchained 0
dict for {flop count} $scan_flops {
  if {$count != 1} {
    incr unchained
  }
}
set balanced [expr {[llength $lengths] == 16
  && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
set want_stitched [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED) == 1}]
if {$stitched == 0 && !$want_stitched} {
  puts "scan chains are not stitched yet, SCAN_STITCHED=1 requires them"
  check scan_chains 1 unstitched 16_chains
} else {
  check scan_chains [expr {$chains == 16 && $broken == 0 && $unchained == 0 && $balanced}] \
    ${chains}_chains_${unchained}_flops_outside_[join [lsort -unique -integer $lengths] _]_long \
    16_balanced_chains
}

# scan enable of flops and clock gates
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set enables 0
set loose 0
foreach inst $cells {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    incr enables
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      incr loose
    }
  }
}
check scan_enable [expr {$enables > 0 && $loose == 0}] ${loose}_of_${enables}_off_scan_en 0

# per-entry flops
# A top parameter set by the flow overrides the RTL default.
if {[catch {flow_setting VERILOG_TOP_PARAMS} parameters]
    || ![regexp {TRACKER_ENTRIES\s+(\d+)} $parameters -> entries]} {
  set stream [open [file join [required_env PROJECT_DIR] rtl hai.sv]]
  set text [read $stream]
  close $stream
  if {![regexp {parameter\s+int\s+TRACKER_ENTRIES\s*=\s*(\d+)} $text -> entries]} {
    error "TRACKER_ENTRIES not found in rtl/hai.sv"
  }
}
set entries [expr {min(64, $entries)}]
set relaxed 0
set error_bits 0
foreach inst $cells {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_tracker\..*\.relaxed_q} [$inst getName]]} {
    incr relaxed
  } elseif {[regexp {^u_tracker\..*\.error_q} [$inst getName]]} {
    incr error_bits
  }
}
check entry_relaxed_flops [expr {$relaxed == $entries}] $relaxed $entries
check entry_error_flops [expr {$error_bits == $entries}] $error_bits $entries

finish_checks
