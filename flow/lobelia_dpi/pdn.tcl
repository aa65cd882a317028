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

# M7 and M9 in pairs over each slice's centre line
# signoff's solver joins a slice's current to each of its M6 supply straps
# at the strap's middle, so a VDD and VSS pair of M7 and of M9 straddles the
# slices' centre line, and M8 crosses the M7 straps at the slice strap pitch.
set slice_centre {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dpi_slice"} continue
  set box [$inst getBBox]
  set slice_centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  break
}
proc strap_offset {centre gap width pitch} {
  set offset [expr {fmod($centre - ($gap + $width) / 2.0 - $::core_inset, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}
set top_strap_pitch [format %.3f [expr {$column_pitch / $top_straps_per_column}]]
set feed_strap_pitch [format %.3f [expr {$column_pitch / $feed_straps_per_column}]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch $top_strap_pitch \
  -offset [strap_offset $slice_centre 1.056 0.544 $top_strap_pitch]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch $cross_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch $feed_strap_pitch \
  -offset [strap_offset $slice_centre 1.2 1.6 $feed_strap_pitch]
puts "pdn: M7 pitch $top_strap_pitch um, M9 pitch $feed_strap_pitch um, centred on x $slice_centre um"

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
