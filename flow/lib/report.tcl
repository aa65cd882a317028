# Stage reports

# Cells by kind and threshold flavour, with macro and standard cell area.
proc report_cells {file} {
  set block [ord::get_db_block]
  set counts [dict create all 0 logic 0 buffer 0 inverter 0 tie 0 flop 0 clock_gate 0 tap 0 macro 0 LVT 0 RVT 0 SLVT 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macro
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts tap
      continue
    }
    dict incr counts all
    set cell_area [expr {$cell_area + $area}]
    switch -glob $name {
      BUF* - HB* { dict incr counts buffer }
      INV* { dict incr counts inverter }
      TIE* { dict incr counts tie }
      DFF* - SDF* { dict incr counts flop }
      ICG* { dict incr counts clock_gate }
    }
    if {![string match BUF* $name] && ![string match HB* $name] && ![string match TIE* $name]} {
      dict incr counts logic
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> suffix
    foreach {vt tag} $::kit_vt_suffix {
      if {$suffix eq $tag} { dict incr counts $vt }
    }
  }
  set slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts all])}]
  set handle [open $file w]
  puts $handle [format "%-12s %8s" kind cells]
  dict for {kind count} $counts { puts $handle [format "%-12s %8d" $kind $count] }
  puts $handle [format "%-12s %8.1f" slvt_pct $slvt_pct]
  puts $handle [format "%-12s %8.1f" cell_um2 $cell_area]
  puts $handle [format "%-12s %8.1f" macro_um2 $macro_area]
  close $handle
  puts "cells: [dict get $counts all] standard cells ([dict get $counts logic] logic, [dict get $counts buffer] buffers, [dict get $counts tie] ties), [dict get $counts flop] flops, [dict get $counts macro] macros, [format %.1f $slvt_pct]% SLVT"
  if {$slvt_pct > $::slvt_max_pct} {
    puts "cells: SLVT share [format %.1f $slvt_pct]% is over $::slvt_max_pct%"
  }
  return $counts
}

# Utilization as the flat definition counts it: standard cells and macros
# over the core.
proc utilization_pct {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

# Slack summary and the worst paths of each named group. A group gives the
# report_checks options with name patterns, or a script that returns them.
proc report_timing {file} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set summary [format "setup wns %.1f ps, tns %.1f ps, utilization %.1f%%" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [utilization_pct]]
  puts "timing: $summary"
  set handle [open $file w]
  puts $handle $summary
  close $handle
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -format full_clock_expanded -digits 1 >> $file
  foreach {name selection} $::report_paths {
    set handle [open $file a]
    puts $handle "\n==== $name paths"
    close $handle
    if {![string match -* $selection]} { set selection [uplevel #0 $selection] }
    report_checks -path_delay max {*}$selection -group_path_count 3 \
      -fields {fanout capacitance slew} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  return [list [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# The byte loop of a level that names it in loop_pins (a dict of the
# read data and address pin patterns): its worst path, timed from the
# launching macro's clock pin without the clock's latency, so that the
# figure is the macro's clock-to-output and the loop's logic and wires. A
# loose path-delay exception on the loop makes each of its paths a check
# whose slack orders it by delay. Returns a dict of the path's delay and
# read-data delay, its pins, and the address pin's setup time, in ps.
proc worst_loop_path {} {
  set through [get_pins [dict get $::loop_pins read]]
  set to [get_pins [dict get $::loop_pins address]]
  set loose 100000.0
  set_max_delay -ignore_clock_latency $loose -through $through -to $to
  set ends [find_timing_paths -through $through -to $to -sort_by_slack -group_path_count 1]
  if {[llength $ends] != 1} { error "loop: [llength $ends] worst paths found, expected one" }
  # The path is read before the exception goes, which frees it.
  set end [lindex $ends 0]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set setup [expr {$loose - [$end data_required_time] * 1e12}]
  set points [get_property $end points]
  set read_pin ""
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    if {[string match [dict get $::loop_pins read] $pin]} {
      set read_pin $pin
      set read_arrival [get_property $point arrival]
    }
  }
  if {$read_pin eq ""} {
    unset_path_exceptions -through $through -to $to
    error "loop: the worst path passes no read data pin"
  }
  set address_pin [get_full_name [get_property [lindex $points end] pin]]
  # The points' arrivals count the clock's latency, the path's do not.
  set read_delay [expr {[get_property [lindex $points end] arrival] - $read_arrival}]
  unset_path_exceptions -through $through -to $to
  return [dict create delay $arrival read_delay $read_delay \
    read_pin $read_pin address_pin $address_pin setup $setup]
}

proc format_loop_path {path} {
  return [format "worst path %s to %s, %.1f ps from the clock pin, %.1f ps from read data" \
    [dict get $path read_pin] [dict get $path address_pin] [dict get $path delay] [dict get $path read_delay]]
}

# The loop's worst path, in a line for the log and a report that a
# budget reads.
proc write_loop_report {file} {
  set path [worst_loop_path]
  puts "loop: [format_loop_path $path]"
  set handle [open $file w]
  puts $handle "# worst byte loop path, SS, written by the flow's final stage"
  dict for {key value} $path { puts $handle "$key $value" }
  close $handle
  if {[info exists ::loop_budget_report]} {
    set reference [loop_reference_delay]
    puts [format "loop: %.1f ps against %.1f ps in %s, %+.1f ps" [dict get $path delay] $reference \
      $::loop_budget_report [expr {[dict get $path delay] - $reference}]]
  }
}

# The worst loop delay that loop_budget_report gives, in ps.
proc loop_reference_delay {} {
  set handle [open $::loop_budget_report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^delay ([0-9.]+)$} $text -> reference]} {
    error "loop: no delay line in $::loop_budget_report"
  }
  return $reference
}

# Hold the byte loop to a budget during setup repair. With loop_budget_report
# set, the worst loop path of that report, less loop_budget_margin, becomes a
# path-delay limit on every loop path until loop_budget_end. Without it,
# both do nothing.
proc loop_budget_begin {} {
  if {![info exists ::loop_budget_report]} return
  set reference [loop_reference_delay]
  set budget [expr {$reference - $::loop_budget_margin}]
  set path [worst_loop_path]
  set_max_delay -ignore_clock_latency [expr {$budget + [dict get $path setup]}] \
    -through [get_pins [dict get $::loop_pins read]] -to [get_pins [dict get $::loop_pins address]]
  puts [format "loop: budget %.1f ps (%.1f ps in %s, less %.1f ps), %s" $budget $reference \
    $::loop_budget_report $::loop_budget_margin [format_loop_path $path]]
}

proc loop_budget_end {} {
  if {![info exists ::loop_budget_report]} return
  unset_path_exceptions -through [get_pins [dict get $::loop_pins read]] -to [get_pins [dict get $::loop_pins address]]
  puts "loop: after repair, [format_loop_path [worst_loop_path]]"
}

# Boxes of the die, cells, flops, macros, reserved regions and pins, in
# microns, for the layout picture.
proc write_layout_boxes {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  puts $handle [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] \
    [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [string match SDF* [$master getName]] ? "flop" : "cell"}]
    set box [$inst getBBox]
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
      [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $handle [format "reserve %.3f %.3f %.3f %.3f" [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
      [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        # widen pins so that they show at picture scale
        set x [expr {([$box xMin] + [$box xMax]) / 2 * $scale}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 * $scale}]
        puts $handle [format "pin %.3f %.3f %.3f %.3f" [expr {$x - 0.15}] [expr {$y - 0.8}] [expr {$x + 0.15}] [expr {$y + 0.8}]]
      }
    }
  }
  close $handle
}

# Picture of the layout, drawn by KLayout from the box list.
proc write_layout_image {png} {
  set boxes [file rootname $png].tsv
  write_layout_boxes $boxes
  exec klayout -zz -r scripts/layout_image.py -rd boxes=$boxes -rd png=$png
  puts "image: wrote $png"
}
