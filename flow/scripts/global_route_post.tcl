# long wires after the setup repair
# The setup repair takes no slew margin and removes buffers up to the bare
# limit: in r11 it merged 43 loads onto a read-buffer select net of 59. The
# design repair runs once more on the final global routes, with the long-wire
# split of placement, and the setup repair after it keeps the new buffers.
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
source [file join [file dirname [info script]] loop_budget.tcl]
loop_budget_remove
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
