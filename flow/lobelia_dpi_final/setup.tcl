# lobelia_dpi final revision settings

# The die, grid and slice array are the base's, from the same settings,
# and the pins are copied from the base's global placement, where its pin
# placer set them for good. The slice is the final
# revision's, whose views make names in SLICE_ABSTRACT.
source flow/lobelia_dpi/setup.tcl
set pins_database build/lobelia_dpi/3_1_place_global.odb
set slice_gds build/dpi_slice_final/6_final.gds
