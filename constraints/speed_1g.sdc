# 1.0 GHz speed grade: core clock period in ps
# Read ahead of constraints/dpi_slice.func.sdc or
# constraints/lobelia_dpi.func.sdc, whose core clock and every bound of one
# core period then take it. The config clock and scan shift keep their
# periods, and every port budget keeps its picoseconds.
set ::core_period_ps 1000
