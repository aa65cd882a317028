# dpi_slice: the specification's limits for the scanner slice partition
kind = "block"
kit = "asap7"
cells = 54000                    # twice the planned 27,000 cells of one slice

[limits]
ir_drop_pct = 1.0                # the slice's share of the 3% drop per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0    # each 256x64 transition bank
macro_mw.fakeregfile_64x64 = 1.2 # the window buffer

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# slice outline, fixed at RTL freeze: 124.2 by 116.1 um
[[goal]]
figure = "die_area_um2"
max = 14420
