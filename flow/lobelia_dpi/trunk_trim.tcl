# lobelia_dpi trunk trim on the routed top

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/top_clock.tcl
set report_dir $build_dir/reports
set ::clock_tree_built 1

read_top_libs {ss ff}
read_db $::env(TRIM_IN)
read_constraints $sdc_func
set_top_wire_model
set_propagated_clock [all_clocks]
foreach corner {ss ff} { read_spef -corner $corner $::env(TRIM_SPEF) }
unset_timing_derate

# The trunk is balanced at the clock stage on estimated wires, which have
# no coupling. Routed, the west half of the spine came up to 17 ps later
# than the east, with the same wire lengths and layers and up to 60% more
# capacitance. Only the column buffers are trimmed. They drive the slice
# pins alone, while the register trees hang from the nets ahead of them,
# and a trial that trimmed the branch buffers too clocked an output's
# register 18 ps later and took 20 ps from its setup.
set trunk_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_column_\d+$} [$inst getName]]} { lappend trunk_cells [$inst getName] }
}
set swaps [trim_trunk [lsort $trunk_cells] {ss ff}]
puts [format "trim: %d flavour swaps, slice pins %.1f ps apart at ss and %.1f ps at ff" \
  $swaps [spread_of [slice_pin_arrivals ss]] [spread_of [slice_pin_arrivals ff]]]
report_top_clock {ss ff} $slice_clock_insertion $report_dir/5_2_trunk_trim_clock.rpt
write_stage $::env(TRIM_OUT)
