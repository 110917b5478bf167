# long wires
# OpenRCX puts the coupling of a long straight run at the far end of one
# resistor, so a buffer with more than 100 um of wire to a load read up to 1.9
# times its estimated slew once extracted (r11's base: 333 ps on a 148 um
# run estimated at 232). Such wires are split here, ahead of the clock tree
# and the timing repairs.
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -verbose
