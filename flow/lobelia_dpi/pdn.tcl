# lobelia_dpi power grid

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, with M5 and M6 straps in the spine and channels
# Slices block M1 to M6, so these straps stop at the slice outlines.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# M7 over the whole array, M8 and M9 above it, fed on M9
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $feed_strap_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $feed_strap_pitch -offset 5.0

# vias
# The default via arrays from M6 to M7 and from M8 to M9 break the cut
# spacing rules of the kit's deck, so they are given wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice supply pins
# Each slice brings VDD and VSS out as M6 straps, which the M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dpi_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
