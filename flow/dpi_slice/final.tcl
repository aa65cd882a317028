# dpi_slice final database

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
file mkdir $build_dir/reports
set ::clock_tree_built 1

open_stage $build_dir/5_route.odb {ss ff}
set_propagated_clock [all_clocks]
global_connect

# Write the database, DEF and netlist ahead of extraction, which drops the
# router's patches.
write_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "final: wrote $build_dir/6_final.def and $build_dir/6_final.v"

# list the views that the GDS is merged from
set handle [open $build_dir/6_final.views w]
puts $handle "lef $kit_tech_lef"
foreach lef [kit_cell_lefs $vt_list] { puts $handle "lef $lef" }
foreach master $macro_masters { puts $handle "lef [kit_macro_lef $master]" }
foreach vt $vt_list {
  puts $handle "gds $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_suffix $vt]_220121a.gds"
}
close $handle

# timing and the tree on the extracted wires
annotate_routed_parasitics $build_dir/6_final.spef {ss ff}
report_corner_slack {ss ff}
unset_timing_derate
report_clock_arrivals {ss ff}
read_constraints $sdc_func
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef

# reports
write_loop_report $build_dir/reports/6_loop.rpt
report_cells $build_dir/reports/6_cells.rpt
report_timing $build_dir/reports/6_timing.rpt
report_corner_slack {ss ff}
write_layout_image $build_dir/reports/6_final.png
