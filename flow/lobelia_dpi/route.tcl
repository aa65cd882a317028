# lobelia_dpi routing

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/top_checks.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_pins.tcl
set step $::env(ROUTE_STEP)
set report_dir $build_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1

if {$step eq "global"} {
  open_top_stage $build_dir/4_cts.odb {ss ff}
  set_dont_use_cells
  set_propagated_clock [all_clocks]

  # signal layers M2 to M7 and clock layers M4 to M7, at the kit's capacity
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

  # The router stops with an error while any overflow remains, and then
  # lists the congested edges in the report.
  tee -file $report_dir/5_1_global_route.rpt \
    {global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose}

  # picture the congestion of the spine
  # The picture script writes into the report folder under the placement's
  # name, so it is given a folder of its own.
  set report_dir $build_dir/reports/congestion
  file mkdir $report_dir
  gui::show "source flow/lobelia_dpi/congestion_image.tcl" false
  file rename -force $report_dir/3_congestion.png $build_dir/reports/5_1_congestion.png
  set report_dir $build_dir/reports

  # timing on the global routes
  estimate_parasitics -global_routing
  report_corner_slack {ss ff}

  # repair what the routes moved, and route the changes
  # A margin on slew, since the extracted wires after detailed routing are
  # a little slower than the global routes (0.321 ns against 0.32 at SS).
  global_route -start_incremental
  repair_design -slew_margin 10
  # Inputs held by case analysis in both modes get their slew repaired here,
  # ahead of detailed routing, with the case analysis lifted
  # (flow/LEVEL/static_inputs.tcl).
  read_static_inputs
  if {[lift_static_inputs]} {
    puts "static inputs: repairing the slew of [dict keys $static_inputs]"
    repair_design -slew_margin 10
    hold_static_inputs
  }
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corner_slack {ss ff}

  # reports, ahead of the fill cells that would count as logic
  check_top_setup $report_dir/5_1_check_setup.rpt
  report_cells $report_dir/5_1_cells.rpt
  report_timing $report_dir/5_1_timing.rpt
  puts "hold: [llength [get_cells -quiet hold*]] hold buffers"

  # Fill the rows before detailed routing, with plain fill cells. Each
  # threshold flavour has its own implant, so each needs its own fill.
  set filler_cells {}
  foreach vt $vt_list {
    lappend filler_cells [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
  }
  filler_placement $filler_cells
  global_connect

  # checks
  check_placement -verbose
  check_supplies {VDD VSS}
  write_stage $build_dir/5_1_grt.odb
  exit
}

open_top_stage $build_dir/5_1_grt.odb {ss ff}
set_propagated_clock [all_clocks]

# route M2 to M7, with M1 for pin access only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# Stop after twelve passes. Late passes on a few stubborn markers took up to
# seven minutes each, and the nets that still carry markers are routed
# again in the first hold round.
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1

# The kit's technology LEF has no antenna rules, so the check finds nothing
# to repair. It runs to record that.
check_antennas -report_file $report_dir/5_route_antennas.rpt
write_stage $build_dir/5_route.odb

# timing and the tree on the extracted wires
annotate_routed_parasitics $build_dir/5_route.spef {ss ff}
report_corner_slack {ss ff}
unset_timing_derate
report_top_clock {ss ff} $slice_clock_insertion $report_dir/5_route_clock.rpt
read_constraints $sdc_func
read_spef -corner ss $build_dir/5_route.spef
read_spef -corner ff $build_dir/5_route.spef
report_timing $report_dir/5_route_timing.rpt
