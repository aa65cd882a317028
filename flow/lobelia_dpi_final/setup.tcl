# lobelia_dpi final revision settings

# The die, pins, grid and slice array are the base's, from the same
# settings. The slice is the final revision's, whose views make names in
# SLICE_ABSTRACT.
source flow/lobelia_dpi/setup.tcl
set slice_gds build/dpi_slice_final/6_final.gds
