# port budgets
# The port delays count from the registers' mean clock arrival, which is known
# only now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
