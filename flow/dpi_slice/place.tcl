# dpi_slice placement

source flow/lib/open.tcl
set step $::env(PLACE_STEP)
file mkdir $build_dir/reports

if {$step eq "global"} {
  open_stage $build_dir/2_floorplan.odb ss
  set_dont_use_cells

  # buffer the ports, then place for timing and routability
  buffer_ports
  global_placement -timing_driven -routability_driven -density $place_density

  # stitch the chains by location
  stitch_scan_chains

  # checks, with the grid judged alone until the cells are on rows
  global_connect
  estimate_parasitics -placement
  check_timing_setup $build_dir/reports/3_1_check_setup.rpt
  check_macros
  check_supplies {VDD VSS} floorplan
  report_worst_slack -max -digits 1
  write_stage $build_dir/3_1_place_global.odb
  exit
}

open_stage $build_dir/3_1_place_global.odb ss
set_dont_use_cells
estimate_parasitics -placement

# The legalizer takes the reserve's partial blockages as hard, and then
# rejects the taps in them. Global placement has already kept the reserve
# thin, so the blockages become soft from here on.
foreach blockage [[ord::get_db_block] getBlockages] { $blockage setSoft }

# repair slew, capacitance and fan-out, then legalize
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# repair setup with estimated wires, then legalize again
loop_budget_begin
repair_timing -setup -repair_tns 100
loop_budget_end
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# checks
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_timing_setup $build_dir/reports/3_check_setup.rpt

# reports
report_cells $build_dir/reports/3_cells.rpt
report_timing $build_dir/reports/3_timing.rpt
write_layout_image $build_dir/reports/3_place.png
write_stage $build_dir/3_place.odb
