source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The held route (route_hold.py, route_held.tcl, route_splice.py) gives an
# edited database whose changed nets are routed already: only the fill and
# the supplies' connections follow here. Otherwise the whole block is routed
# again from the edited database.
if {[info exists ::env(ROUTE_SPLICED)] && $::env(ROUTE_SPLICED) ne ""} {
  read_db $::env(ROUTE_SPLICED)
} else {
  read_db $::env(RESULTS_DIR)/6_0_repair_placed.odb
  set block [ord::get_db_block]

  # pins without an access point
  # A detailed route on the edited database can stop with DRT-1231 on a pin of
  # a net that the repairs did not touch. The make target then lists that pin's
  # instance, whose nets lose their wires here, and the route starts again from
  # the edited database.
  set stuck_file $::env(RESULTS_DIR)/6_0_repair_stuck.txt
  set stuck {}
  if {[file exists $stuck_file]} {
    set channel [open $stuck_file]
    set stuck [split [string trim [read $channel]] \n]
    close $channel
  }
  set stripped 0
  foreach name $stuck {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "WARNING: instance $name of $stuck_file not found, its nets keep their wires"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
      }
    }
  }
  puts "nets stripped after a stop: $stripped, on [llength $stuck] instances"

  set channel [open $::env(RESULTS_DIR)/6_0_repair_nets.txt]
  set touched [string trim [read $channel]]
  close $channel

  # a fresh route
  # Kept wires meet a pin access computed again on the edited database: in
  # runs r05 and r10 the route then stopped with DRT-1231 on a scan pin of a
  # register that the repairs did not touch, whose kept wire ends on a point of
  # the pin that the new access points no longer hold, in a pass whose
  # routing window leaves every access point of that pin outside. With
  # ROUTE_FRESH set, every signal net loses its wires and the whole block is
  # routed from the global route's guides, as the base's route is, which has
  # not stopped so in any run. With no net changed, nothing is routed.
  if {[info exists ::env(ROUTE_FRESH)] && $::env(ROUTE_FRESH) eq "1" && ($touched ne "" || [llength $stuck])} {
    set fresh 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr fresh
      }
    }
    puts "nets whose wires are removed for a fresh route: $fresh"
    set touched fresh
  }

  # With no net changed, the base's wires stand and only the fill comes back.
  set failed 0
  if {$touched ne "" || [llength $stuck]} {
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt \
        -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS) \
        -verbose 1
    } message]
  }
  if {$failed} {
    error "detailed route stopped: $message"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# result for the final report and the stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(REPAIR_BASE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(REPAIR_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
