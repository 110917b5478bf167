# The flow sources hooks inside a procedure, and the procedures below share
# these.
global site_width spare_rows spare_taken

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# island contents
# Each island holds the gate kinds that the two late changes map to (see the
# integration notes), one scan flop and the tie that holds every spare input.
set spare_gates {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx4}
set spare_flavor L
set spare_pitch 25.0

# island sites
# A grid over the core, less the points inside a macro, and 20 islands with a
# second flop where the late changes land. Those stand where the 1.1 base
# placed the tracker's hazard logic and the issue stage (around 158, 38 and
# 132, 53), the configuration block's read data and status registers (around
# 108, 46 and 128, 54) and the response output registers and their skid
# (x 165 to 178, y 110 to 166).
set spare_sites {}
for {set x [expr {[$core xMin] / 1000.0 + $spare_pitch / 2}]} {$x < [$core xMax] / 1000.0} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {[$core yMin] / 1000.0 + $spare_pitch / 2}]} {$y < [$core yMax] / 1000.0} {set y [expr {$y + $spare_pitch}]} {
    lappend spare_sites [list $x $y 1]
  }
}
foreach {x y} {
  150 45  160 45  170 45  150 30  160 30  170 30  140 50
  105 45  115 45  125 45  105 55  115 55  125 55  110 35
  165 160  175 160  165 145  175 145  165 125  175 115
} {
  lappend spare_sites [list $x $y 2]
}

proc spare_inside_macro {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# free sites
# Rows are indexed by their y, each with the intervals that placed cells take.
# The flow's detailed placement pads every cell by a site each side and
# checks that no two padded cells overlap, so a spare keeps two free sites
# from any placed cell (one site failed 419 spares in that check).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set spare_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {$row_origin + (([$box yMin] - $row_origin) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

proc spare_fits {y x0 x1} {
  if {![dict exists $::spare_taken $y]} {
    return 1
  }
  foreach span [dict get $::spare_taken $y] {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

proc spare_first_fit {row_y row_x0 row_x1 width x} {
  # The free place in one row segment nearest to x, searched a site at a
  # time outward, or nothing within 40 um.
  set pad [expr {2 * $::site_width}]
  set start [expr {$row_x0 + $pad}]
  set end [expr {$row_x1 - $pad - $width}]
  if {$end < $start} {
    return {}
  }
  set target [expr {min(max($x, $start), $end)}]
  set target [expr {$row_x0 + (($target - $row_x0) / $::site_width) * $::site_width}]
  for {set step 0} {$step < 750} {incr step} {
    foreach candidate [list [expr {$target + $step * $::site_width}] [expr {$target - $step * $::site_width}]] {
      if {$candidate >= $start && $candidate <= $end \
          && [spare_fits $row_y [expr {$candidate - $pad}] [expr {$candidate + $width + $pad}]]} {
        return $candidate
      }
    }
  }
  return {}
}

proc spare_place {inst x y} {
  # The nearest legal place to x, y with a free site each side, searched
  # row by row outward from y.
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row_y [lsort -integer -command [list spare_by_distance $y] [dict keys $::spare_rows]] {
    set dy [expr {abs($row_y - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      break
    }
    foreach segment [dict get $::spare_rows $row_y] {
      lassign $segment row_x0 row_x1 row
      set place_x [spare_first_fit $row_y $row_x0 $row_x1 $width $x]
      if {$place_x eq {}} {
        continue
      }
      set cost [expr {abs($place_x - $x) + $dy}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $place_x $row_y $row]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 960 "no free site for [$inst getName]"
  }
  lassign $best cost place_x place_y row
  $inst setOrient [$row getOrient]
  $inst setLocation $place_x $place_y
  dict lappend ::spare_taken $place_y [list $place_x [expr {$place_x + $width}]]
}

proc spare_by_distance {y a b} {
  set da [expr {abs($a - $y)}]
  set db [expr {abs($b - $y)}]
  expr {$da < $db ? -1 : ($da > $db ? 1 : ($a < $b ? -1 : ($a > $b)))}
}

# islands
# Spare gates and ties are fixed and dont_touch, so that no repair sizes,
# buffers or removes them. The flops are fixed in place but stay free to be
# connected: scan stitching, the scan-enable tree and the clock tree take
# their pins. A flop's D is tied low and its clock is the clock port's net,
# which the tree builder makes an ungated leaf.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_in_tie]
set spare_flops {}
set spare_cells 0
set island 0
foreach site $spare_sites {
  lassign $site x y flop_count
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  if {[spare_inside_macro $block $x $y]} {
    continue
  }
  set prefix spare_$island
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_flavor] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set index 0
  foreach kind $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$spare_flavor] ${prefix}_[string tolower $kind]_$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $gate
    incr index
  }
  for {set flop_index 0} {$flop_index < $flop_count} {incr flop_index} {
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$spare_flavor] ${prefix}_flop_$flop_index]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    if {$scan_tie ne "NULL"} {
      # the swap's SI tie, held from buffering until the chains are stitched
      $scan_tie setDoNotTouch 0
      [$flop findITerm SI] connect $scan_tie
      $scan_tie setDoNotTouch 1
    } else {
      [$flop findITerm SI] connect $tie_net
    }
    lappend members $flop
    lappend spare_flops $flop
  }
  foreach member $members {
    spare_place $member $x $y
    $member setPlacementStatus FIRM
    incr spare_cells
  }
  incr island
}

# Supply pins first: global_connect skips a dont_touch instance.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(tie|[a-z0-9]+_\d+)$} [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 961 "Placed $island spare islands, $spare_cells cells of which [llength $spare_flops] are flops."
