# lobelia_dpi_1g: the specification's limits for the top level in the 1.0 GHz speed grade
kind = "block"
kit = "asap7"
cells = 30000                    # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8                # the top's share of the 3% drop per rail at 1.0 GHz

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# The neighbours keep their output and input times of the 900 MHz grade,
# so every port budget below is the same number of ps as there.

# window in, from the parser
[[timing.port]]
name = ["win_valid", "win_first", "win_data*", "win_meta*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["win_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 5

# metadata out, to the metadata bridge
[[timing.port]]
name = ["meta_valid", "meta_data*"]
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 5

[[timing.port]]
name = ["meta_ready"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"

# match records, to the event logger
[[timing.port]]
name = ["match_valid", "match_data*"]
modes = ["func"]
output_ns = [0.0, 0.61]
load_ff = 5

[[timing.port]]
name = ["match_ready"]
modes = ["func"]
input_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_L"

# register port, on the config clock
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.6]
load_ff = 5

# clocks, resets and scan controls in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every port in scan shift, from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained workload and uncontended latency, from the testbench
[[goal]]
figure = "bench_cycles_per_window"
max = 4.5

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 80

# block outline and pins of the base revision: 572 by 286 um
[[goal]]
figure = "die_area_um2"
max = 163600
