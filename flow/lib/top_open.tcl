# Top level session set-up

# A hardened block is a macro here, with a LEF and one Liberty view a corner
# from its abstract. The kit's macro look-ups check these blocks first.
set block_abstracts {}

proc add_block {master folder} {
  dict set ::block_abstracts $master $folder
}

proc kit_macro_lef {master} {
  if {[dict exists $::block_abstracts $master]} {
    return [dict get $::block_abstracts $master]/$master.lef
  }
  return $::kit_dir/lef/$master.lef
}

proc kit_macro_lib {master {corner ss}} {
  if {[dict exists $::block_abstracts $master]} {
    return [dict get $::block_abstracts $master]/${master}_[kit_corner_tag $corner].lib
  }
  return $::kit_lib_dir/$master.lib
}

# Read cells and macros, each macro with its own view of the corner. Cells
# come first, so the session's units are the kit's (ps, fF).
proc read_top_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_cell_libs $corner $::vt_list] { read_liberty -corner $corner $lib }
    foreach master $::macro_masters { read_liberty -corner $corner [kit_macro_lib $master $corner] }
  }
}

proc read_top_views {corners} {
  read_lef $::kit_tech_lef
  foreach lef [kit_cell_lefs $::vt_list] { read_lef $lef }
  foreach master $::macro_masters { read_lef [kit_macro_lef $master] }
  read_top_libs $corners
}

# The kit gives M8 and M9 no resistance, which stops the power grid
# analysis, so they take the values of the extraction rules.
proc set_top_wire_model {} {
  set_wire_model
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_top_stage {odb corners} {
  read_top_libs $corners
  read_db $odb
  read_constraints $::sdc_func
  set_top_wire_model
}
