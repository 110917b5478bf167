create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/hai_common.sdc
