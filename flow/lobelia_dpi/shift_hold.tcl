# lobelia_dpi hold repair in scan shift

source flow/lib/open.tcl
source flow/lib/route.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1

# In shift the tester drives both clocks in phase and every port has a
# budget, so paths between the clocks, and the reset and scan ports, have
# hold checks that the functional constraints do not make. They are
# repaired in a session of their own with the shift constraints.
read_top_libs {ss ff}
read_db $build_dir/4_1_cts.odb
read_constraints $sdc_shift
set_top_wire_model
set_wire_rc -clock -layer M5
set_dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack {ss ff}

# repair hold at both corners, and legalize
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement
report_corner_slack {ss ff}
puts "hold: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers for scan shift"

# checks
check_placement -verbose
check_supplies {VDD VSS}
write_stage $build_dir/4_cts.odb
