# Detailed route of the changed nets alone, with every other net held.
#
# The session is read from the DEF that route_hold.py wrote, in which every
# net that kept its wires is special wiring: the global router counts those
# shapes against its capacity and routes only the nets without wires, and
# the detailed router treats the held shapes as fixed and checks its own
# wires against them. Its violations at the end are the result's; the held
# wiring is the checked database's own and is not judged here.
#
# Environment: ROUTE_HELD_DEF, ROUTE_NETS, ROUTE_ROUTED (.odb to write),
# ROUTE_DRC (the router's violation report, written even when empty),
# REPAIR_ROUTE_ITERATIONS, and the flow's LEF and routing-layer variables.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_HELD_DEF)
set block [ord::get_db_block]

set channel [open $::env(ROUTE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr open_nets
  }
}
puts "nets to route: [llength $names] listed, $open_nets signal nets not held in the DEF"

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(ROUTE_DRC) \
  -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS) \
  -verbose 1

# The report is the round's result: a route that wrote none has not run.
if {![file exists $::env(ROUTE_DRC)]} {
  error "the detailed route wrote no violation report"
}

set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "nets without wires after the route: [lrange $unrouted 0 9]"
}
write_db $::env(ROUTE_ROUTED)
