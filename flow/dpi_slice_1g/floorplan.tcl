# dpi_slice 1.0 GHz speed grade floorplan

source flow/dpi_slice_final/floorplan.tcl
