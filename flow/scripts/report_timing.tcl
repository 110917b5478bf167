source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# setup, worst at the slow corner
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} \
  -digits 1

# hold
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end

report_design_area
