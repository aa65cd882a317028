# dpi_slice clock tree

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/hold.tcl
file mkdir $build_dir/reports

# both corners, slow for setup and fast for hold
open_stage $build_dir/3_place.odb {ss ff}
set_dont_use_cells

# The kit's clock wire figure is for M2. Clock nets are routed on M4 to M6
# here, so they are estimated with M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree builder gives macro clock pins a short tree of their own, which
# clocked the banks 150 ps ahead of the registers in the first trial. The
# pins are taken off the clock here and hung on the register tree below.
set macro_pins [macro_clock_pins]
foreach iterm $macro_pins { $iterm disconnect }
puts "clock: [llength $macro_pins] macro clock pins taken off $clock_port"

# build the tree from LVT buffers
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the leaves, then hang the macros at the mean register arrival.
# Tree figures are taken without derates, which the constraints restore.
unset_timing_derate
move_sinks_off_branches
set macro_clock_buffer BUFx8_ASAP7_75t_L
hang_macro_clock_pins $macro_pins $macro_clock_buffer ss

# The tree builder leaves some branch buffers at the tree's branch points,
# up to 50 um from their loads: on the base_signoff layout the leaf buffers
# behind engine 0's clock gate saw 73.4 ps of slew at SS. Branch buffers
# whose loads see more than 45 ps on estimated wires (73.4 ps routed read
# 57.2 ps estimated) are moved to their loads, or sized up.
repair_branch_slew 45 {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals {ss ff}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Hold delay for the byte loop. The banks need about 55 ps of hold at their
# address and enable pins. The delay goes on the register branches ahead of
# the start/hold mux, so the path from the bank outputs back to the address
# pins keeps its speed. The general repair below would otherwise buffer the
# bank pins themselves.
set loop_delay_cells {
  HB1xp67_ASAP7_75t_R 18
  HB2xp67_ASAP7_75t_R 25
  HB3xp67_ASAP7_75t_R 33
  HB4xp67_ASAP7_75t_R 42
}
set loop_hold_margin [expr {$hold_margin + 5}]
insert_macro_hold_delays $loop_hold_margin $loop_delay_cells
estimate_parasitics -placement

# repair setup, then hold with a margin, and legalize
loop_budget_begin
repair_timing -setup -repair_tns 100
loop_budget_end
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# checks and reports
check_placement -verbose
check_supplies {VDD VSS}
check_timing_setup $build_dir/reports/4_check_setup.rpt
report_hold_cells loop_hold* $build_dir/reports/4_loop_hold_cells.rpt
report_hold_cells hold* $build_dir/reports/4_hold_cells.rpt
report_cells $build_dir/reports/4_cells.rpt
report_timing $build_dir/reports/4_timing.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_stage $build_dir/4_cts.odb
