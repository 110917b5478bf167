include = "signoff/hai.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/hai/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/hai/base/6_final.odb"
gds = "build/orfs/results/asap7/hai/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hai_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hai_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after floorplan; the RTL ties scan_out low"

# the workload's steady window, fed at the block's M9 supply pins
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# boundary drive and load, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# shift keeps the functional port budgets
[[timing.port]]
name = "ioa_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# scan ports keep the I/O agent's budget
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer's flops are scan flops that take scan data through their scan mux, and the tester holds rst_n inactive"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and enters the two flops of hai_sync, whose output is delayed five cycles to become the synchronous reset"
