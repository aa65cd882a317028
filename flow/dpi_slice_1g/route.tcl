# dpi_slice 1.0 GHz speed grade routing

source flow/dpi_slice_final/route.tcl
