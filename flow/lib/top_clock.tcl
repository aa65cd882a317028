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
