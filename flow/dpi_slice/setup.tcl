# dpi_slice settings

set design dpi_slice
set clock_port core_clk

# cells
set vt_list {LVT RVT SLVT}
set slvt_max_pct 28
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_R
set macro_masters {fakeram_256x64 fakeregfile_64x64}

# synthesis
set synth_period_ps 1111
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9

# constraints of the flow, which leave the scan enable free
set sdc_func constraints/dpi_slice.func.sdc

# outline
# The die is 2300 sites by 430 rows. An even row count keeps the rails in
# step when the top places the north row mirrored (MX).
set die_area {0 0 124.2 116.1}
set core_area {0.54 0.54 123.66 115.56}

# Cells, taps and macros over the core are planned at about 60%. The band
# allows 8 points either side.
set utilization_band {52 68}

# bank clusters
# Each engine's four banks stand as a 2 by 2 cluster on the south edge, pin
# edges facing the engine's logic column. The lower banks have their address
# and clock group at the top and the upper banks at the bottom, so all four
# groups meet at the middle of the column, where the byte loop is placed.
set bank_master fakeram_256x64
set bank_pattern {engine\D*(\d+)\D.*bank\D*(\d+)\D}
set bank_corners {
  0 {lower left MY}
  1 {lower right R0}
  2 {upper left R180}
  3 {upper right MX}
}
set logic_column_width 16.2

# window buffer
# It stands upright under the pin edge, centred on the clock pin, with its
# pins facing west. On its side its M4 pins faced south at a 0.096 um pitch,
# where the detailed router could not reach them without spacing errors.
set window_master fakeregfile_64x64
set window_orient R0
set window_top_gap 8.1

# keep-outs
set macro_halo_x 1.5
set macro_halo_y 1.08

# Room for the final revision's depth checks, as a share of the placement
# area outside the macros, held free at the north end of each logic column.
set reserve_pct 10
set reserve_density 0.2
set reserve_height 13.5

# pins
# Every signal pin and the clock are on the north edge, on M5. The north row
# of slices is placed mirrored, which keeps x, so the two slices of a column
# see the shared link bits (win_data, win_kind) at the same place. Buses run
# from bit 0 in the west, metadata to the west of the clock pin and records
# to the east, as the top level carries them.
set pin_layer M5
set pin_edge north
set pin_margin 2.0
set pins_west {
  scan_in[0] scan_out[0] scan_en
  meta_data[*] meta_valid meta_ready win_credit
  win_data[0:31]
}
set pins_centre {core_clk}
set pins_east {
  core_rst_n win_valid win_kind[*] win_commit win_abort
  win_data[32:63]
  match_valid match_ready match_data[*]
  scan_in[1] scan_out[1]
}

# power grid
set rail_pitch 0.54
set strap_pitch 5.4
set supply_pin_layer M6

# placement
set place_density 0.62
set tap_distance 25

# scan
set scan_chains 2
set scan_enable scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_vt LVT
set scan_chain_max_length 2000
# Flops that must not end a chain, such as a synchronizer's first stage. The
# slice has no synchronizer.
set scan_no_chain_end {}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# reports
# the byte loop, from the banks' read data to their address pins
set loop_pins {read */rd_out* address */addr_in*}

set report_paths {
  loop {list -through [get_pins */rd_out*] -to [get_pins */addr_in*]}
  class {list -from [get_cells byte_value*]}
  window {list -from [get_pins */rdata_out*]}
  link {list -from [get_ports {win_valid win_kind[*] win_data[*] win_commit win_abort meta_ready match_ready}]}
  registers {list -from [all_registers]}
}
