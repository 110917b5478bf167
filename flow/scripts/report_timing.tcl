source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Once the tree is built, the port delays count from the registers' mean
# clock arrival, which the constraints measure only with this flag set and
# with the clock wires' parasitics in. Those are estimated only for a
# propagated clock, so the constraints are read twice.
read_sdc $::env(REPORT_SDC)
set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
}

# setup, worst at the slow corner
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} \
  -digits 1

# hold, worst at the fast corner
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1

report_design_area
