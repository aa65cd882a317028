# lobelia_dpi 1.0 GHz speed grade: inputs held by case analysis in both modes

# scan_mode is held by case analysis in func and shift, so no repair sees
# its slew. The speed grade's reset copies stand at the west and east pins,
# and their test bypass gates take scan_mode there, so its net spans the
# die (1.56 ns of slew at SS in run speed_1g_b before this setting). The
# func hold round lifts the case analysis to repair the net's slew, and
# holds it at its func value again for the hold repair.
set static_inputs {scan_mode 0}
