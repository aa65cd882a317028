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

# The core reset synchronizer stands in the spine 50 um east of the middle
# between the west pins of win_ready and meta_valid and the east pin of
# match_valid, because match_valid has 60 ps less inside the block (360
# against 420 and 470 ps), about 100 um of buffered wire.
set reset_sync_flops [list {u_core_reset.sync.stage\[0\]_reg} core_sampled_n_reg]
set reset_sync_ports {win_ready meta_valid match_valid}
set reset_sync_east_um 50
