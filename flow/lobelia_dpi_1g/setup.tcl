# lobelia_dpi 1.0 GHz speed grade settings

# The die, grid and slice array are the base's, from the same settings,
# and the pins are copied from the base's global placement, as in the final
# revision. The slice is the speed grade's, whose views make names in
# SLICE_ABSTRACT.
source flow/lobelia_dpi/setup.tcl
set pins_database build/lobelia_dpi/3_1_place_global.odb
set slice_gds build/dpi_slice_1g/6_final.gds

# constraints of the flow: the speed grade's period, then the top's
set synth_period_ps 1000
set sdc_func {constraints/speed_1g.sdc constraints/lobelia_dpi.func.sdc}

# The test bypass gates of the core reset's last stage, one for the reset's
# fan-out and one for each core output group, stay apart.
set keep_modules {dpi_reset_gate}

# match_valid has the shortest budget of the gated outputs (360 ps from the
# clock, against 420 and 470 on the west side), and its reset term comes
# from the core reset synchronizer near the middle of the spine. Its gate
# and port buffer are held at its pin in global placement, and the long
# wires into the gate get a repeater at least every 80 um, near the best
# spacing for a BUFx6f on the kit's estimated wires (about 0.5 r c L^2 of
# 15 ps a segment against some 20 ps a buffer). A logic gate that starts
# such a wire, the bypass gate, drives it through a buffer beside it when
# the wire is longer than 20 um, and the registers that start the paths are
# sized to the fastest scan flop.
set port_gates_at_pins {match_valid}
set port_gate_repeater_um 80
set port_gate_buffer_um 20
