# dpi_slice final revision clock tree

source flow/dpi_slice/clock.tcl
