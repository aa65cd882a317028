# lobelia_dpi final database

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/top_clock.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1

open_top_stage $build_dir/5_3_hold_func.odb {ss ff}
set_propagated_clock [all_clocks]
global_connect

# Write the database, DEF and netlist ahead of extraction, which drops the
# router's patches.
write_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.def and $build_dir/6_final.v"

# list the views that the GDS is merged from
# The slice's LEF is the one that the floorplan placed. Until the slice has
# a layout, the GDS holds it as an empty cell.
set handle [open $build_dir/6_final.views w]
puts $handle "lef $kit_tech_lef"
foreach lef [kit_cell_lefs $vt_list] { puts $handle "lef $lef" }
puts $handle "lef $slice_abstract/dpi_slice.lef"
foreach vt $vt_list {
  puts $handle "gds $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_suffix $vt]_220121a.gds"
}
if {[file exists $slice_gds]} {
  puts $handle "gds $slice_gds"
} else {
  puts "final: no slice layout at $slice_gds, the GDS will hold dpi_slice as an empty cell"
}
close $handle

# timing and the tree on the extracted wires
annotate_routed_parasitics $build_dir/6_final.spef {ss ff}
report_corner_slack {ss ff}
unset_timing_derate
report_top_clock {ss ff} $slice_clock_insertion $report_dir/6_clock.rpt
read_constraints $sdc_func
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef

# reports
report_cells $report_dir/6_cells.rpt
report_timing $report_dir/6_timing.rpt
report_corner_slack {ss ff}
write_layout_image $report_dir/6_final.png
