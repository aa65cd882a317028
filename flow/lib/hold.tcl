# Hold delay at macro inputs

proc is_macro_cell {cell} {
  set inst [[ord::get_db_block] findInst [db_name [get_full_name $cell]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Data inputs of the macros, as timing pins.
proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

proc worst_hold_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Registers that start a path into one of the pins with less hold slack
# than the margin.
proc short_hold_registers {inputs margin} {
  set registers {}
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $margin} continue
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
      if {![is_macro_cell $start]} { dict set registers [get_full_name $start] 1 }
    }
  }
  return [lsort [dict keys $registers]]
}

# Loads of a net that lead to one of the named endpoints.
proc loads_toward {net endpoints} {
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    foreach end [get_fanout -from $load -endpoints_only] {
      if {[dict exists $endpoints [get_full_name $end]]} {
        lappend loads $load
        break
      }
    }
  }
  return $loads
}

# Put delay cells on the output branches of the registers that feed a
# macro input with less hold slack than the margin. Only the loads that
# lead to a macro input are moved behind the cells, and a path that starts
# at a macro output gains no delay, because the cells stand ahead of any
# logic that it shares. Cells are given as name and fast-corner delay, in
# rising order of delay. A second and third round take what the first
# left short. The cells are named from the prefix, which a later stage
# changes so that its names stay apart from the earlier ones.
proc insert_macro_hold_delays {margin cells {prefix loop_hold}} {
  set inputs [macro_input_pins]
  set endpoints {}
  foreach pin $inputs { dict set endpoints [get_full_name $pin] 1 }
  set index 0
  set outputs 0
  for {set round 1} {$round <= 3} {incr round} {
    set registers [short_hold_registers $inputs $margin]
    puts "hold: round $round, [llength $registers] registers feed macro inputs with under $margin ps of hold slack"
    if {![llength $registers]} break

    foreach register $registers {
      set slack [worst_hold_slack [get_cells $register] $inputs]
      if {$slack eq "" || $slack >= $margin} continue
      set deficit [expr {$margin - $slack}]
      foreach output [get_pins -of_objects [get_cells $register] -filter "direction == output"] {
        set net [get_nets -of_objects $output]
        if {$net eq ""} continue
        set loads [loads_toward $net $endpoints]
        if {![llength $loads]} continue

        # the smallest cell that covers the deficit, or a chain of the largest
        set added {}
        set remaining $deficit
        while {$remaining > 0} {
          foreach {cell delay} $cells {
            if {$delay >= $remaining} break
          }
          # insert_buffer appends a number to the name that it is given
          set name ${prefix}_${index}_
          set on_net [expr {[llength $loads] > 1 ? [list -net [get_full_name $net]] : {}}]
          insert_buffer -buffer_cell $cell {*}$on_net -load_pins $loads -buffer_name $name -net_name ${name}net
          set loads [get_pins -of_objects [get_cells $name*] -filter "direction == input"]
          set net [get_nets -of_objects $loads]
          lappend added $cell
          set remaining [expr {$remaining - $delay}]
          incr index
        }
        puts [format "hold: %s %.1f ps short, %s" [get_full_name $output] $deficit [join $added " + "]]
        incr outputs
      }
    }
    estimate_parasitics -placement
  }
  puts "hold: $index delay cells on $outputs register outputs"
  return $index
}

# Where the hold cells of the general repair landed: at macro inputs,
# on scan inputs or elsewhere, and whether any lies on a path that starts
# at a macro output and ends at a macro input.
proc report_hold_cells {pattern file} {
  set input_names {}
  foreach pin [macro_input_pins] { dict set input_names [get_full_name $pin] 1 }
  set counts [dict create macro_input 0 scan_input 0 other 0 macro_loop 0]
  set handle [open $file w]
  foreach cell [get_cells $pattern] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set kind other
    foreach end [get_fanout -from $input -endpoints_only] {
      set name [get_full_name $end]
      if {[dict exists $input_names $name]} {
        set kind macro_input
        break
      }
      if {[string match */SI $name]} { set kind scan_input }
    }
    if {$kind eq "macro_input"} {
      foreach start [get_fanin -to $input -startpoints_only -only_cells] {
        if {[is_macro_cell $start]} {
          set kind macro_loop
          break
        }
      }
    }
    dict incr counts $kind
    puts $handle "[get_full_name $cell] [get_property $cell ref_name] $kind"
  }
  close $handle
  puts "hold: cells matching $pattern: [dict get $counts macro_input] at macro inputs from registers,\
    [dict get $counts macro_loop] on paths from macro outputs, [dict get $counts scan_input] on scan inputs,\
    [dict get $counts other] elsewhere"
  return $counts
}
