# Clock tree helpers of a level with hardened blocks

# Place a clock cell centred on x y (um), fed from a net, and return the
# net that it drives.
proc add_clock_cell {name master input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {[$block micronsToDbu $x] - [$cell getWidth] / 2}] \
    [expr {[$block micronsToDbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Late rising arrival of a clock at a pin at one corner, in ps. Empty where
# the clock does not reach the pin.
proc arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  return $late
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Lowest, highest and mean arrival over instance pins, and their count.
proc arrival_range {iterms clock corner} {
  set values [lmap iterm $iterms { arrival [pin_of $iterm] $clock $corner }]
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} { error "clock: $clock reaches none of [llength $iterms] pins at $corner" }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# Clock pins of the hardened blocks, and of the registers of each clock.
proc block_clock_pins {clock_pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [$inst findITerm $clock_pin] }
  }
  return $pins
}

proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set iterms {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [db_name [get_full_name [get_cells -of_objects $pin]]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
  }
  return $iterms
}

# Arrivals at the block clock pins and the registers, without derates,
# against the blocks' own flops at the pin arrival plus their insertion.
proc report_top_clock {corners insertion file} {
  set block_pins [block_clock_pins $::clock_port]
  set core_pins [register_clock_pins $::clock_port]
  set cfg_pins [register_clock_pins cfg_clk]
  set handle [open $file w]
  foreach corner $corners {
    lassign [arrival_range $block_pins $::clock_port $corner] pin_low pin_high pin_mean
    lassign [arrival_range $core_pins $::clock_port $corner] low high mean count
    lassign [arrival_range $cfg_pins cfg_clk $corner] cfg_low cfg_high cfg_mean cfg_count
    set target [expr {$pin_mean + [dict get $insertion $corner]}]
    set lines [list \
      [format "clock: %s slice pins %.1f to %.1f ps, spread %.1f ps" $corner $pin_low $pin_high [expr {$pin_high - $pin_low}]] \
      [format "clock: %s slice flops at about %.1f ps (pins and %.0f ps inside)" $corner $target [dict get $insertion $corner]] \
      [format "clock: %s %d top registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %+.1f ps from the slice flops" \
        $corner $count $low $high $mean [expr {$high - $low}] [expr {$mean - $target}]] \
      [format "clock: %s %d cfg_clk registers %.1f to %.1f ps, skew %.1f ps" \
        $corner $cfg_count $cfg_low $cfg_high [expr {$cfg_high - $cfg_low}]]]
    foreach line $lines {
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

# Leaf nets of the trees below the given root nets
proc clock_leaf_nets {roots} {
  set block [ord::get_db_block]
  set queue [lmap name $roots { $block findNet $name }]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        set branch 1
      }
    }
    if {!$branch} { lappend leaves $net }
  }
  return $leaves
}

# Bring every register within a radius (um, Manhattan) of its leaf buffer.
# The tree builder hangs registers far from the rest of their clock, such
# as the register port's flops at the north edge, on a branch point in the
# spine. A leaf whose sinks lie together has its buffer moved to them. A
# far group of sinks goes to another leaf of the same root within reach,
# or else every group of the leaf gets a buffer of its own, so that its
# sinks keep the same number of stages.
proc bring_leaves_to_sinks {roots radius buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$radius * $dbu}]
  set added 0
  set moved 0
  set joined 0
  foreach root $roots {
    set leaves [clock_leaf_nets [list $root]]
    set drivers {}
    foreach net $leaves {
      if {[net_driver $net] ne "NULL"} { dict set drivers $net [iterm_centre [net_driver $net]] }
    }
    foreach net $leaves {
      if {![dict exists $drivers $net]} continue
      lassign [dict get $drivers $net] driver_x driver_y
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks [list $iterm {*}[iterm_centre $iterm]] }
      }
      set far 0
      foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { incr far }
      }
      if {!$far} continue

      # group the sinks around leaders
      set groups {}
      foreach sink [lsort -real -index 2 [lsort -real -index 1 $sinks]] {
        lassign $sink iterm x y
        set found -1
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [lindex $groups $index 0] leader leader_x leader_y
          if {abs($x - $leader_x) + abs($y - $leader_y) <= $reach} {
            set found $index
            break
          }
        }
        if {$found < 0} {
          lappend groups [list $sink]
        } else {
          lset groups $found [concat [lindex $groups $found] [list $sink]]
        }
      }
      set centres [lmap members $groups {
        list [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / double([llength $members])}] \
          [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / double([llength $members])}]
      }]

      # move the buffer to a leaf's only group
      if {[llength $groups] == 1} {
        lassign [lindex $centres 0] x y
        set inst [[net_driver $net] getInst]
        set master [$inst getMaster]
        $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
        dict set drivers $net [list $x $y]
        incr moved
        puts [format "clock: moved %s to the centre of its %d sinks at %.1f %.1f um" \
          [$inst getName] [llength $sinks] [expr {$x / $dbu}] [expr {$y / $dbu}]]

        # repeat a long input wire halfway
        set input [$inst findITerm A]
        set source [$input getNet]
        lassign [iterm_centre [net_driver $source]] source_x source_y
        if {abs($x - $source_x) + abs($y - $source_y) > $reach} {
          set name clock_leaf_[incr ::clock_leaf_count]
          $input disconnect
          set output [add_clock_cell $name $buffer $source \
            [expr {($x + $source_x) / 2.0 / $dbu}] [expr {($y + $source_y) / 2.0 / $dbu}]]
          $input connect $output
          incr added
          puts "clock: $name repeats the input of [$inst getName]"
        }
        continue
      }

      # hand far groups to other leaves within reach
      set kept {}
      set kept_centres {}
      foreach members $groups centre $centres {
        lassign $centre x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set best ""
        if {$distance > $reach} {
          set best_distance $reach
          dict for {other position} $drivers {
            if {$other eq $net} continue
            lassign $position other_x other_y
            set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$other_distance <= $best_distance} {
              set best $other
              set best_distance $other_distance
            }
          }
        }
        if {$best eq ""} {
          lappend kept $members
          lappend kept_centres $centre
          continue
        }
        foreach sink $members {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $best
        }
        incr joined
        puts [format "clock: %d sinks of %s joined %s" [llength $members] [$net getName] [$best getName]]
      }

      # buffer each remaining group at its centre
      set far 0
      foreach members $kept centre $kept_centres {
        lassign $centre x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { incr far }
      }
      if {!$far} continue
      foreach members $kept centre $kept_centres {
        lassign $centre x y
        set name clock_leaf_[incr ::clock_leaf_count]
        set output [add_clock_cell $name $buffer $net [expr {$x / $dbu}] [expr {$y / $dbu}]]
        foreach sink $members {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $output
        }
        incr added
        puts [format "clock: %s at %.1f %.1f um takes %d sinks of %s" \
          $name [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $members] [$net getName]]
      }
    }
  }
  puts "clock: $moved leaf buffers moved to their sinks, $joined groups joined other leaves, $added buffers added"
}

# Highest slew at a pin of each clock's tree, over the loaded corners
proc report_clock_slew {ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    set worst 0
    set worst_pin ""
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_clock_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    puts [format "clock: %s slew at most %.1f ps, at %s" $port $worst $worst_pin]
  }
}

# Bring the delay chains and the branch nets of the register trees within a
# slew target, on estimated wires, below the limit that the routed trees
# must meet. A chain stage keeps its place at the chain's source and is
# sized up. A tree buffer is moved to the median of its loads and, if that
# is not enough, sized up; the inputs of moved buffers are judged in the
# second pass. Leaf nets are the tree builder's.
proc repair_tree_slew {roots chain_cells target sizes} {
  set block [ord::get_db_block]
  set repaired 0
  foreach pass {1 2} {
    estimate_parasitics -placement
    set chain_nets {}
    foreach inst $chain_cells { dict set chain_nets [[$inst findITerm Y] getNet] 1 }
    set nets [dict keys $chain_nets]
    set queue [lmap name $roots { $block findNet $name }]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set branch 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          set branch 1
        }
      }
      if {$branch && ![dict exists $chain_nets $net]} { lappend nets $net }
    }
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![is_clock_buffer $inst]} continue
      set before [net_load_slew $net]
      if {$before <= $target} continue
      set master [$inst getMaster]
      set old [$inst getLocation]
      set place "kept"
      if {![dict exists $chain_nets $net]} {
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
        set x [expr {[lindex $xs $middle] - [$master getWidth] / 2}]
        set y [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set place "moved from $old to {$x $y}"
        estimate_parasitics -placement
      }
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
      puts [format "clock: tree net %s, %.1f ps to %.1f ps, driver %s %s, %s" \
        [$net getName] $before $after [$inst getName] $place $size]
    }
  }
  puts "clock: $repaired tree nets repaired to a slew of $target ps"
}

# Late arrival at each slice clock pin at one corner, in ps
proc slice_pin_arrivals {corner} {
  return [lmap iterm [block_clock_pins $::clock_port] { arrival [pin_of $iterm] $::clock_port $corner }]
}

proc spread_of {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The cell's threshold flavour twins, fastest first
proc flavour_twins {master} {
  if {![regexp {^(.*)_(SL|L|R)$} $master -> base flavour]} { return [list $master] }
  set twins {}
  foreach flavour {SL L R} {
    if {[[ord::get_db] findMaster ${base}_$flavour] ne "NULL"} { lappend twins ${base}_$flavour }
  }
  return $twins
}

# The widest spread of the slice clock pins over the corners, in ps
proc slice_pin_spread {corners} {
  return [tcl::mathfunc::max {*}[lmap corner $corners { spread_of [slice_pin_arrivals $corner] }]]
}

# Even out the slice clock pins on routed wires by the threshold flavours
# of buffers that each drive slice pins alone. Every choice of flavours is
# timed, and the one with the smallest widest spread over the corners is
# kept, with fewer swaps first among equals. A flavour twin has the same
# footprint and pins, so no wire changes. Returns the swaps made.
proc trim_trunk {cells corners} {
  set block [ord::get_db_block]
  set insts {}
  set choices {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "trim: no trunk cell $name" }
    lappend insts $inst
    lappend choices [flavour_twins [[$inst getMaster] getName]]
  }
  set start [lmap inst $insts { [$inst getMaster] getName }]
  set best $start
  set best_spread [slice_pin_spread $corners]
  set best_swaps 0
  puts [format "trim: slice pins %.1f ps apart at worst over %s" $best_spread $corners]

  # every combination, counted in mixed radix
  set digits [lrepeat [llength $insts] 0]
  while {1} {
    set masters {}
    set swaps 0
    foreach inst $insts digit $digits options $choices original $start {
      set master [lindex $options $digit]
      lappend masters $master
      if {$master ne $original} { incr swaps }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    set spread [slice_pin_spread $corners]
    if {$spread < $best_spread - 0.05 || (abs($spread - $best_spread) <= 0.05 && $swaps < $best_swaps)} {
      set best $masters
      set best_spread $spread
      set best_swaps $swaps
    }
    set position 0
    while {$position < [llength $digits]} {
      set digit [expr {[lindex $digits $position] + 1}]
      if {$digit < [llength [lindex $choices $position]]} {
        lset digits $position $digit
        break
      }
      lset digits $position 0
      incr position
    }
    if {$position == [llength $digits]} break
  }

  # keep the best
  set swaps 0
  foreach inst $insts master $best original $start {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$master ne $original} {
      incr swaps
      puts "trim: [$inst getName] from $original to $master"
    }
  }
  puts [format "trim: slice pins %.1f ps apart at worst over %s after %d swaps" $best_spread $corners $swaps]
  return $swaps
}
