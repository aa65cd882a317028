# lobelia_dpi settings

set design lobelia_dpi
set clock_port core_clk
set reset_port core_rst_n

# cells, as in the slice
set vt_list {LVT RVT SLVT}
set slvt_max_pct 28
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_R

# slice
# The slice is placed as a hardened block. Its views come from its abstract,
# and SLICE_ABSTRACT may name another folder of the same files.
source flow/lib/top_open.tcl
set slice_abstract build/dpi_slice/abstract
if {[info exists ::env(SLICE_ABSTRACT)]} { set slice_abstract $::env(SLICE_ABSTRACT) }
add_block dpi_slice $slice_abstract
set slice_gds build/dpi_slice/6_final.gds

# The slice's SRAMs are listed too, although only the slice holds them,
# because synthesis compiles every RTL file and must know their modules.
set macro_masters {dpi_slice fakeram_256x64 fakeregfile_64x64}

# Synthesis reads an empty library in place of the slice model. The slice
# then stays the black box that the SystemVerilog reader makes from its
# ports, which a Liberty cell of the same name would replace. This also lets
# synthesis run before the slice has an abstract.
if {[info commands yosys] ne ""} {
  set no_views $out_dir/no_views
  file mkdir $no_views
  set handle [open $no_views/dpi_slice_SS.lib w]
  puts $handle "library (dpi_slice_no_views) {\n}"
  close $handle
  add_block dpi_slice $no_views
}

# synthesis
set synth_period_ps 1111
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9

# constraints
set sdc_func constraints/lobelia_dpi.func.sdc
set sdc_shift constraints/lobelia_dpi.shift.sdc

# outline
# The die was fixed at RTL freeze for 50% flat utilization, with width twice
# height. The core is the die less a ring of 14 rows, and the slice array
# stands in its middle, with rows for the top's logic at both ends.
set die_width 572.0
set die_height 286.0
set core_inset 3.78

# slice array
# Two rows of four slices with the spine between them. Channels are the
# widest gap up to the limit at which every column stays on the site grid
# and the slice pin tracks.
set slice_columns 4
set spine_height 45.90
set channel_limit 12.0
set macro_halo 1.08

# pins
# Ports go to the edge that faces their neighbour, and the clock and reset
# of each domain to the middle of its edge, above and below the centre
# channel.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_groups {
  west {win_valid win_ready win_first win_data[*] win_meta[*] meta_valid meta_ready meta_data[*]}
  east {match_valid match_ready match_data[*]}
  north {reg_req reg_ack reg_we reg_addr[*] reg_wdata[*] reg_rdata[*]}
  south {scan_en scan_mode scan_in[*] scan_out[*]}
}
set pins_south_centre {core_clk core_rst_n}
set pins_north_centre {cfg_clk cfg_rst_n}

# power grid
set rail_pitch 0.54
set strap_pitch 5.4
set supply_pin_layer M9

# M7 and M9 pitches divide the column pitch, so that every slice sees the
# same straps. M8 runs across them at the slice's own strap pitch.
set top_straps_per_column 24
set feed_straps_per_column 10
set cross_strap_pitch 5.4

# placement
set place_density 0.30
set tap_distance 25

# scan
# The top has two chains of core flops and one of config flops, each with
# its own port pair after the sixteen slice chains.
set scan_enable scan_en
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_vt LVT
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set top_chains {
  16 core_clk
  17 core_clk
  18 cfg_clk
}
# first stages of synchronizers, never the end of a chain
set scan_no_chain_end {*sync*stage*0*}

# clock tree
# The slice's flops are clocked this long after its clock pin, in ps by
# corner: the rising max_clock_tree_path arc of the slice's timing view,
# written from the routed slice on its extracted wires. Top registers hang
# from delay chains, so that they are clocked at the slice pin arrival plus
# this figure. Synthesis runs before the views exist and needs none.
proc slice_clock_insertions {folder} {
  set insertions {}
  foreach corner {ss ff} {
    set lib $folder/dpi_slice_[kit_corner_tag $corner].lib
    if {![file exists $lib]} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      error "setup: no max_clock_tree_path arc in $lib"
    }
    dict set insertions $corner [expr {round($value)}]
  }
  return $insertions
}
set slice_clock_insertion [slice_clock_insertions $slice_abstract]
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_column_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_stages 1
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# A leaf buffer drives sinks within this distance (um, Manhattan). At 78 um
# a BUFx12 leaf gave 72 ps of clock slew at the slow corner on placement
# estimates, against the 60 ps limit at the typical one.
set clock_leaf_radius 30
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set hold_margin 10

# Detailed routing took up to 15 ps of fast-corner hold slack that the
# global routes had shown, so the repair on the global routes keeps more.
set route_hold_margin 20

# routing
# The slice abstract and the floorplan's obstructions block M1 to M6 over
# every slice outline, so top nets cross the slices only on M7.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# reports
set report_paths {
  window_link {-to u_slice_*/win_data*}
  slice_metadata {-through u_slice_*/meta_data*}
  metadata_bus {-from u_meta_merge.column_data_q* -to meta_data*_reg}
  slice_records {-through u_slice_*/match_data*}
  match_arbiter {-from u_match_arb.column_data_q* -to match_data*_reg}
}
