source constraints/hai_func.sdc

# The flow leaves scan_en free so that hold is also repaired on the shift paths.
unset_case_analysis [get_ports scan_en]

# input hold margin
# In r03, hold from the input ports read 7.3 ps worse after extraction than at
# global route, and 14 endpoints missed by up to 5.6 ps. The flow sees these
# paths 10 ps earlier, so that its repair leaves them that much more margin.
# The repair stage reads extracted wires and sets ::extracted_parasitics, so
# that it mends only what sign-off would see.
if {![info exists ::extracted_parasitics]} {
  set_input_delay {*}$outside -min -10 [concat $ioa_inputs $mesh_inputs [get_ports scan_in[*]]]
}

# scan enable budget
# Both signed-off modes hold scan_en constant, and it changes only between
# shift and capture, with idle cycles around the change. The flow times it
# from the clock edge, so that its tree stays buffered without its paths to
# the clock gates' SE pins, which see the clock early, taking setup repair.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
