# dpi_slice 1.0 GHz speed grade final database

source flow/dpi_slice_final/final.tcl
