# Hold buffers and hold slack of the top

source flow/lib/open.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set mode $::env(MODE)
read_top_libs [list $corner]
read_db $::env(DATABASE)
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
set_top_wire_model
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# read the parasitics
# Without a SPEF the global routes stand for the wires, as in the flow's
# repair on them.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  estimate_parasitics -global_routing
  set parasitics "global routes"
}
puts "report_hold: $::env(DATABASE), $mode at $corner, parasitics $parasitics"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follow buffers from an output to the pins that it finally drives.
proc loads_through_buffers {iterm} {
  set loads {}
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Follow buffers back from an input to the pin that drives it.
proc driver_through_buffers {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
      return "none"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "[[$inst getMaster] getName] [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# Sort each hold buffer by the path that it delays. A shift path ends on a
# scan input, of a top flop (SI) or of a slice (scan_in), and starts at a
# slice's scan output, a top flop or a scan port.
if {$::env(ACTION) eq "buffers"} {
  set classes {}
  set area 0
  set total 0
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr total

    # take each chain of hold buffers once, at its head
    set input [$inst findITerm A]
    set head 1
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal] && [string match hold* [[$other getInst] getName]]} { set head 0 }
    }
    if {!$head} continue
    incr chains
    set driver [driver_through_buffers $input]
    set end [lindex [loads_through_buffers [$inst getFirstOutput]] 0]
    set end_pin [[$end getMTerm] getName]
    set end_block [[[$end getInst] getMaster] isBlock]
    if {$end_pin eq "SI" || ($end_block && [string match scan_in* $end_pin])} {
      if {[string match "dpi_slice *" $driver]} {
        set class "shift, from a slice"
      } elseif {[string match "port *" $driver]} {
        set class "shift, from a scan port"
      } else {
        set class "shift, from a top register"
      }
      if {$end_block} { append class " into a slice" } else { append class " into a top register" }
    } elseif {$end_block} {
      set class "functional, into a slice"
    } else {
      set class "functional, into a top register"
    }
    dict incr classes $class
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "report_hold: %d hold buffers, %.1f um2, in %d chains" $total [expr {$area / double($dbu * $dbu)}] $chains]
  dict for {class number} $classes {
    puts [format "report_hold: %-50s %5d chains" $class $number]
  }
  exit
}

# Write the hold slack of every register data pin and slice input.
set handle [open $::env(SLACKS) w]
set pins [all_registers -data_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend pins $pin }
  }
}
set written 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} continue
  puts $handle "[get_full_name $pin] $slack"
  incr written
}
close $handle
puts "report_hold: hold slack of $written pins in $::env(SLACKS)"
