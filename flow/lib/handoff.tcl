# Hand-off views of one corner

source flow/lib/open.tcl
set corner $::env(CORNER)
set tag [kit_corner_tag $corner]
set out_dir $::env(OUT_DIR)
set database $::env(DATABASE)

# one corner in the session, or every view gets the slow clock to output
if {$design eq "lobelia_dpi"} {
  read_top_libs $corner
} else {
  read_libs $corner
}
read_db $database
set ::clock_tree_built 1

# Port drivers stay out of the timing model, because write_timing_model
# counts a driver's delay into every arc. The slice's constraints leave them
# out for a timing model view, but the top's drive every input, the clocks
# included, so set_driving_cell does nothing while they are read.
set ::timing_model_view 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints $sdc_func
set_propagated_clock [all_clocks]
puts "handoff: $corner constraints read without port drivers"

# physical view and netlist, once
# They are written ahead of extraction, which drops the router's patches.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "handoff: wrote $out_dir/$design.lef"

  # leave out fill, taps and other cells without a signal pin
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
  puts "handoff: wrote $out_dir/$design.v"
}

# extract the routed wires
# The kit has one set of extraction rules, so every corner gets the same
# wires. Timing sees them only once the SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/${design}_$tag.spef
read_spef $out_dir/${design}_$tag.spef
puts "handoff: wrote $out_dir/${design}_$tag.spef"

# timing model of the corner
write_timing_model -library_name ${design}_$tag -cell_name $design $out_dir/${design}_$tag.lib
puts "handoff: wrote $out_dir/${design}_$tag.lib"
