# dpi_slice 1.0 GHz speed grade clock tree

source flow/dpi_slice_final/clock.tcl
