# Abstract views of a hardened level

source flow/lib/open.tcl
set corner $::env(CORNER)
set tag [kit_corner_tag $corner]
set out_dir $build_dir/abstract
file mkdir $out_dir

# one corner in the session, or every view gets the slow clock to output
read_libs $corner
read_db $::env(DATABASE)

# The timing model is written without port drivers, since it would count
# the driver's delay into every arc.
set ::timing_model_view 1
read_constraints $sdc_func
set_wire_model
estimate_parasitics -placement

# the physical view once, with every used layer blocked over the block
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "abstract: wrote $out_dir/$design.lef"
}
write_timing_model -library_name ${design}_$tag -cell_name $design $out_dir/${design}_$tag.lib
puts "abstract: wrote $out_dir/${design}_$tag.lib"
