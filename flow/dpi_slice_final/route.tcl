# dpi_slice final revision routing

source flow/dpi_slice/route.tcl
