# dpi_slice 1.0 GHz speed grade place

source flow/dpi_slice_final/place.tcl
