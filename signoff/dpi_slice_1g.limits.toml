# dpi_slice_1g: the specification's limits for the scanner slice partition in the 1.0 GHz speed grade
kind = "block"
kit = "asap7"
cells = 54000                    # twice the planned 27,000 cells of one slice

[limits]
ir_drop_pct = 1.2                # the slice's share of the 3% drop per rail at 1.0 GHz

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.34   # each 256x64 transition bank, 3.0 mW at 900 MHz scaled to 1.0 GHz
macro_mw.fakeregfile_64x64 = 1.34 # the window buffer, 1.2 mW at 900 MHz scaled to 1.0 GHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# slice outline and pins of the base revision: 124.2 by 116.1 um
[[goal]]
figure = "die_area_um2"
max = 14420
