create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/hai_common.sdc
