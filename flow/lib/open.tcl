# OpenROAD session set-up

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# quiet the kit's known Liberty warnings
suppress_message STA 1212
suppress_message ODB 0220

# Read the technology, cell and macro views. Cells come first, so the
# session's units are the kit's (ps, fF).
proc read_views {corners} {
  read_lef $::kit_tech_lef
  foreach lef [kit_cell_lefs $::vt_list] { read_lef $lef }
  foreach master $::macro_masters { read_lef [kit_macro_lef $master] }
  read_libs $corners
}

proc read_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_cell_libs $corner $::vt_list] { read_liberty -corner $corner $lib }
    foreach master $::macro_masters { read_liberty -corner $corner [kit_macro_lib $master] }
  }
}

# Open a stage's database with its libraries, constraints and wire model.
proc open_stage {odb corners} {
  read_libs $corners
  read_db $odb
  read_constraints $::sdc_func
  set_wire_model
}

# Estimated parasitics follow the kit's correlation figures.
proc set_wire_model {} {
  source $::kit_dir/setRC.tcl
}

# Read a mode's SDC files in order and stop on any warning, so that a name
# that matches nothing fails the flow instead of dropping a constraint. The
# speed grade names its period file ahead of the level's constraints.
proc read_constraints {files} {
  foreach sdc $files {
    tee -variable ::sdc_messages -quiet [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $::sdc_messages]
    foreach line $warnings { puts $line }
    if {[llength $warnings]} {
      error "constraints: $sdc gave [llength $warnings] warnings"
    }
    puts "constraints: read $sdc"
  }
}

proc set_dont_use_cells {} {
  foreach pattern $::dont_use_cells { set_dont_use [get_lib_cells */$pattern] }
}

proc write_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
  puts "stage: wrote $odb"
}
