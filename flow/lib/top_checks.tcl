# Flow checks of a level with asynchronous ports

# As check_timing_setup, except that a port bounded by set_max_delay in
# place of a port delay (an asynchronous reset, or scan data in functional
# mode) may lack its input or output delay, and so may the endpoints that
# only such inputs reach.
proc check_top_setup {report} {
  tee -file $report -quiet {check_setup -verbose}
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle

  # group the report's items under their warnings
  set sections {}
  set warning ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      dict set sections $warning {}
    } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
      dict lappend sections $warning $item
    }
  }

  set findings {}
  set bounded {}
  dict for {warning items} $sections {
    foreach item $items {
      if {[string match "*missing set_input_delay*" $warning] && [bounded_port -from $item]} {
        lappend bounded $item
        continue
      }
      if {[string match "*missing set_output_delay*" $warning] && [bounded_port -to $item]} {
        lappend bounded $item
        continue
      }
      if {[string match "*unconstrained endpoints*" $warning] && [bounded_inputs_only $item]} continue
      lappend findings "$warning: $item"
    }
    if {![llength $items]} { lappend findings $warning }
  }
  foreach line [lrange $findings 0 19] { puts "check_setup: $line" }
  if {[llength $findings]} {
    error "check_setup: [llength $findings] findings, see $report"
  }
  puts "check_setup: clean, [llength $bounded] ports bounded by set_max_delay"
}

# A set_max_delay times every path from or to the port.
proc bounded_port {direction name} {
  set port [get_ports $name]
  set all [find_timing_paths $direction $port -path_delay max -unconstrained -group_path_count 1000 -endpoint_path_count 1]
  set timed [find_timing_paths $direction $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  return [expr {[llength $timed] > 0 && [llength $timed] == [llength $all]}]
}

# Path objects do not outlive the next search, so the start points are
# named before any port is judged.
proc bounded_inputs_only {name} {
  set paths [find_timing_paths -to [get_pins $name] -path_delay max -unconstrained \
    -group_path_count 100 -endpoint_path_count 100]
  set starts [lsort -unique [lmap path $paths { get_full_name [get_property $path startpoint] }]]
  if {![llength $starts]} { return 0 }
  set inputs [lmap port [all_inputs] { get_full_name $port }]
  foreach start $starts {
    if {$start ni $inputs || ![bounded_port -from $start]} { return 0 }
  }
  return 1
}
