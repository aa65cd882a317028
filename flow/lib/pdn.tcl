# Power grid of a hardened level

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are bars on M4. Upright macros have them across
# the M5 straps and need only the M4 to M5 vias. On a macro turned by 90
# degrees they run along the M5 straps, so they are joined to the M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid turned_macros -layers {M4 M6}

pdngen
