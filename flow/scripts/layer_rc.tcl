source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires take the M5 values, although r11's tree was routed mostly on M2
# to M4 (81% of its length). With them the registers' clock arrival at FF
# came within 4.8 ps (one sigma) of the extracted one on r11's base, against
# 19 ps with the routed average of 49 ohm/um, near the platform's 51.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops power-grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
