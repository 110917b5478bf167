source constraints/hai_func.sdc

# The flow leaves scan_en free so that hold is also repaired on the shift paths.
unset_case_analysis [get_ports scan_en]
