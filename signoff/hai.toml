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

[power]
workload = "test=workload"
