# lobelia_dpi 1.0 GHz speed grade: inputs held by case analysis in both modes

# scan_mode is held by case analysis in func and shift, so no repair sees
# its slew. The speed grade's test bypass gates of the core outputs' reset
# term stand apart from the south pin and take scan_mode there, so its net
# spans the die (1.56 ns of slew at SS in run speed_1g_b, where nothing
# repaired it).
# The global route repairs its slew with the case analysis lifted, and the
# func hold round checks it again on the extracted wires. The value is
# that of func.
set static_inputs {scan_mode 0}
