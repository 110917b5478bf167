# block boundary
# Inputs are driven by a BUFx4 in the neighbouring block, and each output
# sees 4 fF, an input buffer there and about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# i/o agent
set ioa_inputs [get_ports {ioa_req_valid ioa_req_hdr[*] ioa_req_data[*] ioa_rsp_ready}]
set ioa_outputs [get_ports {ioa_req_ready ioa_rsp_valid ioa_rsp_hdr[*] ioa_rsp_data[*]}]
set_input_delay {*}$outside -max 500 $ioa_inputs
set_input_delay {*}$outside -min 0 $ioa_inputs
set_output_delay {*}$outside -max 500 $ioa_outputs
set_output_delay {*}$outside -min 0 $ioa_outputs

# mesh stop
set mesh_inputs [get_ports {mesh_slc_crd_* mesh_chn_crd_* mesh_cpl_valid mesh_cpl_hdr[*] mesh_cpl_data[*]}]
set mesh_outputs [get_ports {mesh_req_valid mesh_req_hdr[*] mesh_req_data[*] mesh_cpl_crd_rtn mesh_cfg_crd_rtn mesh_hold}]
set_input_delay {*}$outside -max 625 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 625 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# scan
# The scan ports keep the I/O agent's budget in every mode, because the last
# register of each chain also drives its scan_out in functional operation.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# reset
# rst_n is asynchronous at the port and feeds only the reset synchronizer.
# Its arrival is bounded instead of timed against the clock, and it has no
# hold check because the synchronizer takes any arrival at the clock edge.
# The zero input delay only gives the synchronizer a clocked arrival, without
# which check_setup counts it as unconstrained. The bound replaces its setup check.
# The delay is taken against the clock without a reference pin, whose tree
# latency would otherwise count into the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_sync.first_stage*/D]
set_false_path -hold -from [get_ports rst_n]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays carry twice the derate.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
