# Abstract views of a hardened level

source flow/lib/open.tcl
set corner $::env(CORNER)
set tag [kit_corner_tag $corner]
set out_dir $build_dir/abstract
file mkdir $out_dir

# one corner in the session, or every view gets the slow clock to output
read_libs $corner
read_db $::env(DATABASE)

# A database with a built tree is timed with propagated clocks, and a
# routed one on its extracted wires.
set block [ord::get_db_block]
set tree_built 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 0 && [string match clknet* [$net getName]]} { set tree_built 1 }
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1 }
  if {$tree_built && $routed} break
}
if {$tree_built} { set ::clock_tree_built 1 }

# The timing model is written without port drivers, since it would count
# the driver's delay into every arc.
set ::timing_model_view 1
read_constraints $sdc_func
set_wire_model
if {$tree_built} { set_propagated_clock [all_clocks] }
if {$routed} {
  # Timing sees extracted wires only once they are read back as SPEF.
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/${design}_$tag.spef
  read_spef $out_dir/${design}_$tag.spef
  puts "abstract: $corner timed on wires extracted from $::env(DATABASE)"
} else {
  estimate_parasitics -placement
  puts "abstract: $corner timed on wires estimated from placement of $::env(DATABASE)"
}

# the physical view once, with every used layer blocked over the block
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "abstract: wrote $out_dir/$design.lef"
}
write_timing_model -library_name ${design}_$tag -cell_name $design $out_dir/${design}_$tag.lib
puts "abstract: wrote $out_dir/${design}_$tag.lib"
