# Routing and extraction helpers

# Extract the routed wires and annotate every corner from the one SPEF
# file. The kit has one set of extraction rules. The extraction only writes
# the file, and timing sees the wires once it is read back, once for each
# corner.
proc annotate_routed_parasitics {spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners { read_spef -corner $corner $spef }
  puts "parasitics: extracted into $spef, read for [join $corners { and }]"
}

# Worst slack and total negative slack of setup and hold at each corner,
# in ps. Returns {corner {setup_wns setup_tns hold_wns hold_tns} ...}.
proc report_corner_slack {corners} {
  set figures {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set values {}
    foreach kind {max min} {
      lappend values [expr {1e12 * [sta::worst_slack_scene $scene $kind]}]
      lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]
    }
    puts [format "timing: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner {*}$values]
    dict set figures $corner $values
  }
  return $figures
}

# Inputs that the constraints hold by case analysis in both modes carry no
# slew in timing, so no repair buffers their nets, which sign-off still
# holds to the slew limit. A level names them, with their func value, in
# flow/LEVEL/static_inputs.tcl. A repair lifts their case analysis and sets
# it again after.
proc read_static_inputs {} {
  set file flow/$::env(LEVEL)/static_inputs.tcl
  if {[file exists $file]} { uplevel #0 [list source $file] }
}
proc lift_static_inputs {} {
  if {![info exists ::static_inputs]} { return 0 }
  foreach {port value} $::static_inputs { unset_case_analysis [get_ports $port] }
  return 1
}
proc hold_static_inputs {} {
  if {![info exists ::static_inputs]} return
  foreach {port value} $::static_inputs { set_case_analysis $value [get_ports $port] }
}
