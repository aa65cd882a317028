# Clock tree helpers

# Rising arrival of the clock at a pin at one corner, late edge, in ps.
# Empty where the clock does not reach the pin.
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  return $late
}

proc db_name {sta_name} { return [string map {[ \\[ ] \\]} $sta_name] }

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Clock pins of the macros, while they still hang on the port's net.
proc macro_clock_pins {} {
  set net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
  }
  return $pins
}

# Nets of the built tree, each with the clock gate that it lies behind
# (or "core") and whether it drives further clock cells.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm $::clock_port] getNet] core]]
  set nets {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    if {[dict exists $nets $net]} continue
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set below $domain
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set below [$inst getName]
      } elseif {![is_clock_buffer $inst]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $below]
          set branch 1
        }
      }
    }
    dict set nets $net [list $domain $branch]
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_block {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# Move register clock pins that hang on a branch net of the tree, among
# buffers, to the nearest leaf net behind the same clock gate. Such a pin
# is clocked a buffer stage ahead of its neighbours.
proc move_sinks_off_branches {{skip_block_leaves 0}} {
  set tree [clock_tree_nets]
  set leaves {}
  dict for {net info} $tree {
    lassign $info domain branch
    if {$skip_block_leaves && [drives_block $net]} continue
    if {!$branch && [net_driver $net] ne "NULL"} {
      dict lappend leaves $domain [list $net {*}[iterm_centre [net_driver $net]]]
    }
  }
  set moved 0
  dict for {net info} $tree {
    lassign $info domain branch
    if {!$branch || ![dict exists $leaves $domain]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] || [[$inst getMaster] isBlock]
          || [string match ICG* [[$inst getMaster] getName]]} continue
      lassign [iterm_centre $iterm] x y
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $domain] {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts "clock: moved [$inst getName] from branch [$net getName] to leaf [$best getName]"
    }
  }
  puts "clock: $moved register clock pins moved off branch nets"
}

# Give every macro clock pin its own buffer beside the pin, fed from the
# net of the register tree whose arrival brings the pin closest to the
# mean register arrival at the given corner. Near nets are preferred, at
# 0.2 ps for each um of distance to the pin. Derates should be off.
proc hang_macro_clock_pins {pins buffer corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set dbu [$block getDbUnitsPerMicron]

  # target: the mean register arrival
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set target [expr {$sum / $count}]
  puts [format "clock: macro clock pins aimed at the mean register arrival, %.1f ps at %s" $target $corner]

  # candidate nets ahead of the clock gates, with their drivers' arrivals
  set candidates {}
  dict for {net info} [clock_tree_nets] {
    lassign $info domain branch
    set driver [net_driver $net]
    if {$domain ne "core" || $driver eq "NULL"} continue
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend candidates [list $net {*}[iterm_centre $driver] [clock_arrival $driver_pin $corner]]
  }

  # one buffer for each pin, placed just outside the macro edge nearest to it
  set hung {}
  set index 0
  foreach iterm $pins {
    set macro [$iterm getInst]
    set box [$macro getBBox]
    lassign [iterm_centre $iterm] x y
    set gap [expr {round(2.0 * $dbu)}]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance place_x place_y
    set name clkbuf_macro_$index
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $place_x $place_y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $iterm connect $net
    lappend hung [list $iterm $cell $place_x $place_y]
    incr index
  }

  # Choose each buffer's input net, then once more with the stage delay
  # that the first choice showed.
  set stages [lrepeat [llength $hung] 30.0]
  for {set round 0} {$round < 2} {incr round} {
    set sources {}
    foreach entry $hung stage $stages {
      lassign $entry iterm cell place_x place_y
      set best ""
      foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        set distance [expr {(abs($net_x - $place_x) + abs($net_y - $place_y)) / double($dbu)}]
        set cost [expr {abs($arrival + $stage - $target) + 0.2 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_arrival $arrival
        }
      }
      set input [$cell findITerm A]
      if {[$input getNet] ne $best} {
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $best
      }
      lappend sources $best_arrival
    }
    estimate_parasitics -placement
    set stages {}
    foreach entry $hung source $sources {
      lassign $entry iterm cell
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [clock_arrival $pin $corner]
      lappend stages [expr {$arrival - $source}]
      if {$round == 1} {
        puts [format "clock: %s/%s on %s, %.1f ps at %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [[[$cell findITerm A] getNet] getName] $arrival $corner]
      }
    }
  }
}

# Clock arrivals at registers and macro clock pins, for each clock gate's
# registers, the other registers and the macros, without derates.
proc report_clock_arrivals {corners} {
  set groups {}
  dict for {net info} [clock_tree_nets] {
    set domain [lindex $info 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $inst] || [string match ICG* [$master getName]]} continue
      if {![$master isBlock] && ![string match SDF* [$master getName]] && ![string match DFF* [$master getName]]} continue
      set group [expr {[$master isBlock] ? "macros" : $domain eq "core" ? "registers" : $domain}]
      dict lappend groups $group [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set figures {}
  foreach corner $corners {
    set all {}
    dict for {group pins} $groups {
      set values {}
      foreach pin $pins { lappend values [clock_arrival $pin $corner] }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock: %s %-40s %5d pins, %6.1f to %6.1f ps, mean %6.1f" $corner $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
      lappend all {*}$values
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "clock: %s insertion %.1f to %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
    dict set figures $corner [list $low $high]
  }
  return $figures
}

# Highest slew at the input pins on a net, over the loaded corners, in ps
proc net_load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [get_full_name_of_iterm $iterm]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc get_full_name_of_iterm {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Bring the tree's branch nets within a slew target. A branch buffer whose
# loads see more than the target is moved to the median of its loads, which
# shortens the wires that it drives, and if that is not enough it is sized
# up. Inputs of the moved buffers are judged in a second pass. The target
# is taken on estimated wires, below the limit that the routed tree must
# meet.
proc repair_branch_slew {target sizes} {
  set block [ord::get_db_block]
  set repaired 0
  foreach pass {1 2} {
    estimate_parasitics -placement
    dict for {net info} [clock_tree_nets] {
      lassign $info domain branch
      if {!$branch} continue
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![is_clock_buffer $inst]} continue
      set before [net_load_slew $net]
      if {$before <= $target} continue
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set middle [expr {[llength $xs] / 2}]
      set old [$inst getLocation]
      set master [$inst getMaster]
      set x [expr {[lindex $xs $middle] - [$master getWidth] / 2}]
      set y [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      estimate_parasitics -placement
      set after [net_load_slew $net]
      set size [$master getName]
      foreach bigger $sizes {
        if {$after <= $target} break
        if {[lsearch -exact $sizes $size] >= [lsearch -exact $sizes $bigger]} continue
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        set size $bigger
        estimate_parasitics -placement
        set after [net_load_slew $net]
      }
      incr repaired
      puts [format "clock: branch %s, %.1f ps to %.1f ps, driver moved from %s to {%d %d}, %s" \
        [$net getName] $before $after $old $x $y $size]
    }
  }
  puts "clock: $repaired branch nets repaired to a slew of $target ps"
}
