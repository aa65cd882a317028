# dpi_slice 1.0 GHz speed grade settings

# The speed grade is the final revision's slice at a core period of
# 1000 ps, in the base slice's outline, pins, rows and power grid, which
# its floorplan reads from the base revision's routed slice.
source flow/dpi_slice_final/setup.tcl

# constraints of the flow: the speed grade's period, then the slice's
set synth_period_ps 1000
set sdc_func {constraints/speed_1g.sdc constraints/dpi_slice.func.sdc}
