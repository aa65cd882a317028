# lobelia_dpi ECO round

source flow/lib/open.tcl
source flow/lib/top_checks.tcl
set base $::env(ECO_BASE)
set patch $::env(ECO_PATCH)
set out_dir $build_dir/eco
file mkdir $out_dir

open_top_stage $base ss
set_dont_use_cells
set block [ord::get_db_block]

# Lock every placed cell, so that legalization moves only what the patch
# adds or resizes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# apply the netlist edits
puts "eco: applying $patch to $base"
source $patch

# legalize new cells, then free the rest again
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
estimate_parasitics -placement

# checks and reports
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_top_setup $out_dir/check_setup.rpt
report_cells $out_dir/cells.rpt
report_timing $out_dir/timing.rpt
write_stage $out_dir/[file rootname [file tail $base]]_eco.odb
