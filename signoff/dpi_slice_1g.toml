# dpi_slice 1.0 GHz speed grade: sign-off configuration of the slice partition
include = "signoff/dpi_slice_1g.limits.toml"
design = "build/1g/designs/dpi_slice.json"

[files]
synth = "build/dpi_slice_1g/1_synth.v"
odb = "build/dpi_slice_1g/6_final.odb"
gds = "build/dpi_slice_1g/6_final.gds"

# The speed grade keeps the base slice's outline and pins, which the
# base revision's routed slice gives.
[frozen]
start = "build/dpi_slice/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade is placed and routed in the base slice's outline with its pins"

# speed grade targets
[[goal]]
figure = "bench_cycles_per_window"
max = 4.5

[[mode]]
name = "func"
sdc = ["constraints/speed_1g.sdc", "constraints/dpi_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpi_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/1g/src/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/1g/src/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"
# slice ports in function: each faces a top register beside the column
[[timing.port]]
name = ["core_rst_n", "win_valid", "win_kind*", "win_data*", "win_commit", "win_abort", "meta_ready", "match_ready", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["win_credit", "meta_valid", "meta_data*", "match_valid", "match_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = ["core_clk"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# every port in scan shift, as the tester drives the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
