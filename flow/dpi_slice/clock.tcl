# dpi_slice clock tree

source flow/lib/open.tcl
file mkdir $build_dir/reports

# both corners, slow for setup and fast for hold
open_stage $build_dir/3_place.odb {ss ff}
set_dont_use_cells
estimate_parasitics -placement

# The kit's clock wire figure is for M2. Clock nets run on M5 here.
set_wire_rc -clock -layer M5

# build the tree from LVT buffers
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk

# repair setup, then hold with a margin, and legalize
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# checks and reports
check_placement -verbose
check_supplies {VDD VSS}
check_timing_setup $build_dir/reports/4_check_setup.rpt
report_cells $build_dir/reports/4_cells.rpt
report_timing $build_dir/reports/4_timing.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_stage $build_dir/4_cts.odb
