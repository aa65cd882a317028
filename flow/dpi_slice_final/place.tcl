# dpi_slice final revision placement

source flow/dpi_slice/place.tcl
