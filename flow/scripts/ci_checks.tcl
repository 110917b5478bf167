source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures {}

# constraints that match nothing
# The flow's own SDC is read again through wrappers of the get_* commands,
# because the SDC written by the flow drops every name that matched nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags [lrange $args 0 end-1]
    if {"-of_objects" ni $flags} {
      foreach pattern [lindex $args end] {
        if {![llength [checked_COMMAND -quiet {*}$flags $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [checked_COMMAND {*}$args]
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# unconstrained endpoints
# An output without a delay is no endpoint to the timer, so ports are checked too.
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay]} {
  lappend failures "unconstrained endpoints or ports (listed above)"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($pin_y - $m4_origin) % $m4_pitch} {
        lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
      }
      break
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
# Cells are not legalized yet after global placement, so the grid itself, the
# macros and the taps are judged here, and every cell's supply pins by net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    lappend failures "supply $net does not reach every fixed supply pin (listed above)"
  }
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  lappend failures "[llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}

foreach failure $failures {
  puts "ci-flow FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci-flow PASS: [llength $macros] macros, supplies VDD and VSS, constraints and endpoints checked"
