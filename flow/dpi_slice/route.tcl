# dpi_slice routing

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/hold.tcl
source flow/lib/route.tcl
set step $::env(ROUTE_STEP)
file mkdir $build_dir/reports
set ::clock_tree_built 1

if {$step eq "global"} {
  open_stage $build_dir/4_cts.odb {ss ff}
  set_dont_use_cells
  set_propagated_clock [all_clocks]

  # signal layers M2 to M6 and clock layers M4 to M6, at the kit's capacity
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

  # The router stops with an error while any overflow remains, and then
  # lists the congested edges in the report.
  global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

  # timing on the global routes
  estimate_parasitics -global_routing
  report_corner_slack {ss ff}

  # Repair what the routes moved, and route the changes. The routed slice
  # showed the clock gates' test enables 2% over their slew limit, so slew
  # is repaired with a 10% margin. The SRAM inputs are topped up on their
  # register branches first, as in the clock stage, since the general
  # repair would buffer the bank address pins, which the byte loop shares.
  set loop_delay_cells {
    HB1xp67_ASAP7_75t_R 18
    HB2xp67_ASAP7_75t_R 25
    HB3xp67_ASAP7_75t_R 33
    HB4xp67_ASAP7_75t_R 42
  }
  global_route -start_incremental
  repair_design -slew_margin 10
  loop_budget_begin
  repair_timing -setup -repair_tns 100
  loop_budget_end
  insert_macro_hold_delays [expr {$hold_margin + 5}] $loop_delay_cells route_loop_hold
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corner_slack {ss ff}

  # reports, ahead of the fill cells that would count as logic
  check_timing_setup $build_dir/reports/5_1_check_setup.rpt
  report_hold_cells route_loop_hold* $build_dir/reports/5_1_loop_hold_cells.rpt
  report_hold_cells hold* $build_dir/reports/5_1_hold_cells.rpt
  report_cells $build_dir/reports/5_1_cells.rpt
  report_timing $build_dir/reports/5_1_timing.rpt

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

open_stage $build_dir/5_1_grt.odb {ss ff}
set_propagated_clock [all_clocks]

# route M2 to M6, with M1 for pin access only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF has no antenna rules, so the check finds nothing
# to repair. It runs to record that.
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
write_stage $build_dir/5_route.odb

# timing and the tree on the extracted wires
annotate_routed_parasitics $build_dir/5_route.spef {ss ff}
report_corner_slack {ss ff}
unset_timing_derate
report_clock_arrivals {ss ff}
read_constraints $sdc_func
read_spef -corner ss $build_dir/5_route.spef
read_spef -corner ff $build_dir/5_route.spef
report_timing $build_dir/reports/5_route_timing.rpt
