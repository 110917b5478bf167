# hold on the routed database by threshold voltage
# The step runs on the base's routed database before the repair stage's edit,
# and again on the final wires, since a route moves neighbouring wires. A
# hold miss is mended here without routing: a cell swaps to its twin of the next slower threshold
# voltage, which has the same footprint and pins. For each endpoint below the
# margin, worst first, the candidates are the launching register, the clock
# buffer that drives it and the capturing register; a swap stays only if the
# worst hold slack over every endpoint and corner rises and the worst setup
# slack stays at or above the smaller of its value before and zero.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/6_1_fill.odb
read_db $database
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# The sign-off's functional constraints, read again once the clock is
# propagated so that the port budgets count from the registers' mean arrival;
# hold is the same in the shift mode, whose clock edges coincide with these.
read_sdc constraints/hai_func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/hai_func.sdc
set_propagated_clock [all_clocks]

set margin [expr {$::env(REPAIR_HOLD_MARGIN) * 1e-12}]
set block [ord::get_db_block]

proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavor]} {
    return NULL
  }
  set next [dict get {SL L L R} $flavor]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}

proc db_inst {sta_inst} {
  # brackets in names are escaped in the database
  set name [get_full_name $sta_inst]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc candidates {path_end} {
  # launching register, its clock buffer, capturing register
  set found {}
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port]} {
    set launch ""
  } else {
    set launch [get_cells -of_objects $start]
    lappend found $launch
    set clock_pin [get_pins -of_objects $launch -filter "is_clock==1"]
    if {[llength $clock_pin]} {
      set clock_net [get_nets -of_objects $clock_pin]
      foreach driver [get_pins -of_objects $clock_net -filter "direction==output"] {
        lappend found [get_cells -of_objects $driver]
      }
    }
  }
  if {![get_property $end is_port]} {
    lappend found [get_cells -of_objects $end]
  }
  return $found
}

# macros' clock lead
# The clock tree hook takes each macro's clock buffer from the tree net that
# puts the macros about 60 ps ahead of the registers' mean at the fast corner
# on placement estimates; extracted, r10's base and r11's repaired database
# read 81 ps (the tree hook's own estimate was 56), over the 40 to 80 ps that
# scripts/check_design.tcl allows. Over 70 ps, the macros' clock buffers take
# their regular-threshold twin, which has the same footprint and needs no
# routing; on r11's repaired database that read 77.1 ps, and setup rose from
# +22.0 to +38.0 ps, since the worst setup path ends at a macro. Lead and
# arrivals as the check reads them.
proc macro_clock_lead {} {
  set registers {}
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          lappend macro_pins $pin
        }
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers [get_pins [$inst getName]/CLK]
    }
  }
  set arrivals [lmap pin $registers {get_property $pin arrival_min_rise}]
  set macro_arrivals [lmap pin $macro_pins {get_property $pin arrival_min_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]
    - [tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
}
report_worst_slack -max
set lead [macro_clock_lead]
set lead_swapped 0
if {$lead > 70.0} {
  foreach inst [$block getInsts] {
    if {[string match macro_clock_buffer_* [$inst getName]]
        && [regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
      incr lead_swapped
    }
  }
}
utl::info FLW 954 [format "Macros' clock lead at the fast corner %.1f ps; %d macro clock buffers to the regular threshold; lead now %.1f ps." \
  $lead $lead_swapped [macro_clock_lead]]

# registers' clock earlier
# The macros' clock buffers stand at the tree net's load nearest each macro,
# up to 180 um from it, and the placement estimates read those long branches
# about twice as slow as extraction does (r13's base: 160 ps against 75 ps
# for 162 um), so the tree hook's 60 ps became 84.9 ps once routed and 81.0
# after the swap above. Over 75 ps, every clock buffer whose subtree holds no
# macro clock buffer takes its super-low-threshold twin, which has the same
# footprint and brings the registers' clock earlier; on r13's base 1,566
# buffers took the lead to 72.6 ps and setup from +40.0 to +33.8 ps, with
# hold unchanged. The balance's delay buffers keep their cells.
set lead [macro_clock_lead]
set tree_swapped 0
if {$lead > 75.0} {
  set feeds_macro [dict create]
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set up [$driver getInst]
      if {[dict exists $feeds_macro [$up getName]]} {
        break
      }
      dict set feeds_macro [$up getName] 1
      set input [expr {[string match ICG* [[$up getMaster] getName]] ? "CLK" : "A"}]
      set net [[$up findITerm $input] getNet]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [dict exists $feeds_macro $name] || [string match clock_delay_* $name]
        || [string match macro_clock_buffer_* $name]
        || ![regexp {^(BUF\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]
        || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr tree_swapped
  }
}
utl::info FLW 956 [format "Macros' clock lead %.1f ps; %d register clock buffers to the super-low threshold; lead now %.1f ps." \
  $lead $tree_swapped [macro_clock_lead]]

# The hold swaps keep the issue loop's budget as well as setup; the step
# writes no constraints.
source [file join [file dirname [info script]] loop_budget.tcl]
loop_budget_apply
set worst_hold [sta::worst_slack_cmd min]
set worst_setup [sta::worst_slack_cmd max]
puts [format "before: worst hold %.2f ps, worst setup %.2f ps" [expr {$worst_hold * 1e12}] [expr {$worst_setup * 1e12}]]

set swapped {}
set tried [dict create]
while {$worst_hold < $margin} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set progress 0
  foreach cell [candidates $path_end] {
    set inst [db_inst $cell]
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
      continue
    }
    dict set tried [$inst getName] 1
    set master [$inst getMaster]
    set twin [slower_twin $master]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    set hold [sta::worst_slack_cmd min]
    set setup [sta::worst_slack_cmd max]
    if {$hold > $worst_hold && $setup >= min($worst_setup, 0.0)} {
      lappend swapped [list [$inst getName] [$master getName] [$twin getName]]
      utl::info FLW 948 [format "%s: %s becomes %s for %s; worst hold %.2f ps, worst setup %.2f ps." \
        [$inst getName] [$master getName] [$twin getName] $endpoint [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
      set worst_hold $hold
      set worst_setup $setup
      set progress 1
      break
    }
    $inst swapMaster $master
  }
  if {!$progress} {
    utl::warn FLW 949 [format "No swap helps %s; worst hold stays %.2f ps." $endpoint [expr {$worst_hold * 1e12}]]
    break
  }
}
puts [format "after: worst hold %.2f ps, worst setup %.2f ps, %d cells swapped" \
  [expr {$worst_hold * 1e12}] [expr {$worst_setup * 1e12}] [llength $swapped]]

if {[llength $swapped] || $lead_swapped || $tree_swapped} {
  write_db $database
}
