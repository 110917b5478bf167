include = "signoff/hai.limits.toml"
patience = 4

# make eco12-src writes the frozen sources with eco/eco1.patch and then
# eco/eco12.patch applied, and their design.json, to build/eco12/src. tree =
# cross runs the revision's bench on eco1's RTL (make eco12-cross). The change
# is made from spare cells on eco1's final database, start.
design = "build/eco12/$tree/design.json"

[vars]
tree = "src"
start = "eco1"
reference = "patched"

[files]
synth = "build/eco12/synth/$reference.v"
odb = "build/orfs/results/asap7/hai/eco12/6_final.odb"
gds = "build/orfs/results/asap7/hai/eco12/6_final.gds"

# The status bit and the count take spare flops that already sit on a clock
# leaf and a scan chain of the start database, so only the metal changes and
# nothing is excepted.
[frozen]
start = "build/orfs/results/asap7/hai/$start/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "outline", "ports"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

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
workload = "test=workload,round_trip=160"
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
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and enters the two flops of hai_sync, whose output is delayed five cycles to become the synchronous reset"

# reserved header fields
[[allow]]
what = "constant_output"
names = [
  "ioa_rsp_hdr[32]", "ioa_rsp_hdr[33]", "ioa_rsp_hdr[34]", "ioa_rsp_hdr[35]", "ioa_rsp_hdr[36]", "ioa_rsp_hdr[37]",
  "ioa_rsp_hdr[38]", "ioa_rsp_hdr[39]", "ioa_rsp_hdr[40]", "ioa_rsp_hdr[41]", "ioa_rsp_hdr[42]", "ioa_rsp_hdr[43]",
  "ioa_rsp_hdr[44]", "ioa_rsp_hdr[45]", "ioa_rsp_hdr[46]", "ioa_rsp_hdr[47]", "ioa_rsp_hdr[48]", "ioa_rsp_hdr[49]",
  "ioa_rsp_hdr[50]", "ioa_rsp_hdr[51]", "ioa_rsp_hdr[52]", "ioa_rsp_hdr[53]", "ioa_rsp_hdr[54]", "ioa_rsp_hdr[55]",
  "ioa_rsp_hdr[56]", "ioa_rsp_hdr[57]", "ioa_rsp_hdr[58]", "ioa_rsp_hdr[59]", "ioa_rsp_hdr[60]", "ioa_rsp_hdr[61]",
  "ioa_rsp_hdr[62]", "ioa_rsp_hdr[63]",
  "mesh_req_hdr[59]", "mesh_req_hdr[60]", "mesh_req_hdr[61]", "mesh_req_hdr[62]", "mesh_req_hdr[63]",
]
reason = "reserved bits of the response and mesh request headers, which Ceduna-HAI interface defines as zero"

[[allow]]
what = "unread_input"
names = [
  "mesh_cpl_hdr[26]", "mesh_cpl_hdr[27]", "mesh_cpl_hdr[28]", "mesh_cpl_hdr[29]", "mesh_cpl_hdr[30]", "mesh_cpl_hdr[31]",
  "mesh_cpl_hdr[32]", "mesh_cpl_hdr[33]", "mesh_cpl_hdr[34]", "mesh_cpl_hdr[35]", "mesh_cpl_hdr[36]", "mesh_cpl_hdr[37]",
  "mesh_cpl_hdr[38]", "mesh_cpl_hdr[39]", "mesh_cpl_hdr[40]", "mesh_cpl_hdr[41]", "mesh_cpl_hdr[42]", "mesh_cpl_hdr[43]",
  "mesh_cpl_hdr[44]", "mesh_cpl_hdr[45]", "mesh_cpl_hdr[46]", "mesh_cpl_hdr[47]", "mesh_cpl_hdr[48]", "mesh_cpl_hdr[49]",
  "mesh_cpl_hdr[50]", "mesh_cpl_hdr[51]", "mesh_cpl_hdr[52]", "mesh_cpl_hdr[53]", "mesh_cpl_hdr[54]", "mesh_cpl_hdr[55]",
  "mesh_cpl_hdr[56]", "mesh_cpl_hdr[57]", "mesh_cpl_hdr[58]", "mesh_cpl_hdr[59]", "mesh_cpl_hdr[60]", "mesh_cpl_hdr[61]",
  "mesh_cpl_hdr[62]", "mesh_cpl_hdr[63]",
]
reason = "reserved bits of the completion header, which Ceduna-HAI interface defines as ignored"
