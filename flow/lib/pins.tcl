# Pin placement on one edge

# Expand a pin list: plain names, bus[*] in bit order, or bus[first:last].
proc expand_pins {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
    } elseif {[regexp {^(\w+)\[\*\]$} $pattern -> bus]} {
      set bits {}
      foreach bterm [$block getBTerms] {
        if {[regexp "^$bus\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits $bit }
      }
      if {![llength $bits]} { error "pins: no port matches $pattern" }
      foreach bit [lsort -integer $bits] { lappend names "$bus\[$bit\]" }
    } else {
      lappend names $pattern
    }
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { error "pins: no port $name" }
  }
  return $names
}

# Tracks of the pin layer along the edge that no supply strap covers.
proc free_pin_tracks {layer} {
  set block [ord::get_db_block]
  set tech_layer [[$block getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [$grid getGridX]
  set keep [$block micronsToDbu 0.1]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
      }
    }
  }
  set free {}
  foreach x $tracks {
    set clear 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $x }
  }
  return $free
}

# Spread each group evenly over its part of the north edge, and put the
# centre group on the tracks nearest the middle.
proc place_edge_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [free_pin_tracks $::pin_layer]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set margin [$block micronsToDbu $::pin_margin]
  set gap [$block micronsToDbu 1.0]
  set spans [list \
    $::pins_west [list [expr {[$die xMin] + $margin}] [expr {$middle - $gap}]] \
    $::pins_centre [list $middle $middle] \
    $::pins_east [list [expr {$middle + $gap}] [expr {[$die xMax] - $margin}]]]
  set used {}
  set count 0
  foreach {patterns span} $spans {
    set names [expand_pins $patterns]
    lassign $span low high
    set step [expr {[llength $names] > 1 ? ($high - $low) / double([llength $names] - 1) : 0}]
    set index 0
    foreach name $names {
      set target [expr {[llength $names] > 1 ? $low + $index * $step : $low}]
      set best ""
      foreach x $tracks {
        if {[dict exists $used $x]} continue
        if {$best eq "" || abs($x - $target) < abs($best - $target)} { set best $x }
      }
      dict set used $best 1
      set x [expr {$best / double($dbu)}]
      set y [expr {[$die yMax] / double($dbu) - 0.2}]
      place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -pin_size {0.024 0.4} -placed_status
      incr index
      incr count
    }
  }
  puts "pins: $count pins on the $::pin_edge edge, $::pins_centre at [expr {$middle / double($dbu)}]"
}
