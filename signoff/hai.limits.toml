kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "ioa_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_req_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rsp_lines_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
min = 48100
max = 48110
