# dpi_slice final revision final database

source flow/dpi_slice/final.tcl
