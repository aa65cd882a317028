# Hand-off constraints of one mode

source flow/lib/open.tcl
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set corners {ss tt ff}

# The hand-off's own wires time the tree, so that the port budgets count
# from the same clock arrivals as the timing views.
if {$design eq "lobelia_dpi"} {
  read_top_libs $corners
} else {
  read_libs $corners
}
read_db $::env(DATABASE)
foreach corner $corners {
  read_spef -corner $corner $out_dir/${design}_[kit_corner_tag $corner].spef
}

# Read the mode with the tree built and write it out again. The written
# file holds the measured reference registers and plain values, so it needs
# neither the flow's procs nor the database.
set ::clock_tree_built 1
# The functional mode is the level's own list, which names a speed grade's
# period file ahead of the constraints.
if {$mode eq "func"} {
  read_constraints $sdc_func
} else {
  read_constraints constraints/$design.$mode.sdc
}
write_sdc -no_timestamp $out_dir/$design.$mode.sdc
puts "handoff: wrote $out_dir/$design.$mode.sdc"
