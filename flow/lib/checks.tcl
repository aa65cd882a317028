# Flow checks

# Fail on anything that check_setup reports, unconstrained endpoints above all.
proc check_timing_setup {report} {
  tee -file $report -quiet {check_setup -verbose}
  set handle [open $report]
  set text [read $handle]
  close $handle
  set findings [regexp -all -inline -line {^Warning:.*$} $text]
  foreach line $findings { puts "check_setup: $line" }
  if {[llength $findings]} {
    error "check_setup: [llength $findings] findings, see $report"
  }
  puts "check_setup: clean"
}

# Every macro is placed and fixed, on the manufacturing grid, inside the core
# and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach fault $faults { puts "check_macros: $fault" }
  if {[llength $faults]} {
    error "check_macros: [llength $faults] illegal macros"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin of every instance is on a supply net, and each supply net
# forms one grid that reaches its pins. Before placement, only placed
# instances are held to the grid.
proc check_supplies {nets {stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} { puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$open} {
    error "check_supplies: $open supply pins unconnected"
  }
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "check_supplies: grid of $net is not connected ($message)"
    }
  }
  puts "check_supplies: every supply pin connected, grid of [join $nets { and }] connected"
}
