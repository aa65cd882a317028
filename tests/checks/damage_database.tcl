# Bad databases for the check self-test

proc fail {message} {
  puts "damage: $message"
  exit 1
}

set damage $::env(DAMAGE)
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap cells to their SLVT twins until 40% of the cells are SLVT.
proc swap_to_slvt {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} { lappend cells $inst }
  }
  set goal [expr {int(0.40 * [llength $cells])}]
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  foreach inst $cells {
    if {$slvt >= $goal} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R)$} $name -> base]} continue
    set twin [$::db findMaster ${base}_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
  }
  puts "damage: [llength $cells] cells, $slvt now SLVT"
}

# Add four unplaced banks to the slice.
proc add_banks {} {
  set master [$::db findMaster fakeram_256x64]
  if {$master eq "NULL"} { fail "no fakeram_256x64 master" }
  for {set index 0} {$index < 4} {incr index} {
    odb::dbInst_create $::block $master extra_bank_$index
  }
  puts "damage: 4 banks added"
}

# Move the second slice of the lowest row 3 um east, which widens the
# channel to its west.
proc move_slice {} {
  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "dpi_slice"} {
      lassign [$inst getLocation] x y
      lappend slices [list $y $x $inst]
    }
  }
  if {[llength $slices] < 2} { fail "fewer than two slices" }
  set lowest [lindex [lsort -integer -index 0 $slices] 0 0]
  set row {}
  foreach entry $slices {
    if {[lindex $entry 0] == $lowest} { lappend row $entry }
  }
  set inst [lindex [lsort -integer -index 1 $row] 1 2]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [$::block micronsToDbu 3.0]}] $y
  $inst setPlacementStatus FIRM
  puts "damage: [$inst getName] moved 3 um east"
}

# Put eight buffers in front of the clock pin of the first bank, which
# delays that sink by far more than the skew limit.
proc delay_bank_clock {} {
  set bank NULL
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set bank $inst; break }
  }
  if {$bank eq "NULL"} { fail "no bank found" }
  set pin [$bank findITerm clk]
  set net [$pin getNet]
  set buffer [$::db findMaster BUFx2_ASAP7_75t_R]
  lassign [$bank getLocation] x y
  $pin disconnect
  for {set index 0} {$index < 8} {incr index} {
    set cell [odb::dbInst_create $::block $buffer delay_buffer_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block delay_net_$index]
    [$cell findITerm Y] connect $net
  }
  $pin connect $net
  puts "damage: eight buffers ahead of [$bank getName]/clk"
}

# Swap the driver of the clock net with the most clock buffers on it for
# the weakest buffer, which slows the edge at those buffers' inputs.
proc weaken_tree_buffer {} {
  set best NULL
  set best_count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set count 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [$master getName]]} { set driver [$iterm getInst] }
      } elseif {[string match BUF* [$master getName]]} {
        incr count
      }
    }
    if {$driver ne "NULL" && $count > $best_count} {
      set best $driver
      set best_count $count
    }
  }
  if {$best eq "NULL"} { fail "no clock buffer drives clock buffers" }
  $best swapMaster [$::db findMaster BUFx2_ASAP7_75t_R]
  puts "damage: [$best getName] drives $best_count clock buffers as BUFx2"
}

# Open one pin of the scan flop in the middle of the slice's list: SI cuts
# a chain, SE leaves the flop taking D while the chain shifts.
proc open_scan_pin {pin} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  if {![llength $flops]} { fail "no scan flop found" }
  set flop [lindex $flops [expr {[llength $flops] / 2}]]
  [$flop findITerm $pin] disconnect
  puts "damage: [$flop getName]/$pin left open"
}

# Clock pins below a gated clock net, through the tree's buffers
proc gated_sinks {net} {
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } else {
        incr count
      }
    }
  }
  return $count
}

# Invert the test enable of the clock gate with the most sinks, as the
# gate wrapper's test enable mutant does. Its registers then hold in shift
# wherever the gate's own enable is low.
proc invert_gate_test_enable {} {
  set gate NULL
  set most 0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set count [gated_sinks $net]
    if {$count > $most} {
      set gate $inst
      set most $count
    }
  }
  if {$gate eq "NULL"} { fail "no clock gate found" }
  set pin [$gate findITerm SE]
  set enable [$pin getNet]
  if {$enable eq "NULL"} { fail "[$gate getName]/SE is not connected" }
  set inverter [odb::dbInst_create $::block [$::db findMaster INVx1_ASAP7_75t_R] test_enable_inverter]
  $inverter setLocation {*}[$gate getLocation]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $enable
  set inverted [odb::dbNet_create $::block test_enable_inverted]
  [$inverter findITerm Y] connect $inverted
  $pin disconnect
  $pin connect $inverted
  puts "damage: [$gate getName]/SE inverted from [$enable getName], $most clock pins below it"
}

# Cells with one signal input and one signal output, and no clock pin:
# buffers and inverters, which pass a net on.
proc wire_cell {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getSigType] eq "CLOCK"} { return 0 }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc clocked {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Flops whose D pin a net reaches through buffers and inverters
proc d_loads {net} {
  set flops {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getId] in $seen} continue
    lappend seen [$net getId]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[wire_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[clocked $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Whether one of the flops lies in the fan-in of a net through combinational
# cells
proc reads_flop {net flops} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getId] in $seen} continue
    lappend seen [$net getId]
    set pin [net_driver $net]
    if {$pin eq "NULL"} continue
    set inst [$pin getInst]
    if {$inst in $flops} { return 1 }
    if {[clocked $inst] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  return 0
}

# Move the reset term of the gate that drives win_ready from the copy of the
# core reset synchronizer's last stage onto the first stage's output, so that
# a combinational gate reads the first stage and the pin gate's reset skips
# the last stage.
proc reset_term_to_first_stage {} {
  set port [$::block findBTerm core_rst_n]
  if {$port eq "NULL"} { fail "no port core_rst_n" }
  set firsts [d_loads [$port getNet]]
  if {[llength $firsts] != 1} { fail "core_rst_n reaches the D pin of [llength $firsts] flops" }
  set first [lindex $firsts 0]
  set first_net NULL
  foreach iterm [$first getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set first_net [$iterm getNet] }
  }
  if {$first_net eq "NULL"} { fail "the first stage [$first getName] drives no net" }
  set stages [d_loads $first_net]
  if {![llength $stages]} { fail "the first stage [$first getName] feeds no flop" }

  set port [$::block findBTerm win_ready]
  if {$port eq "NULL"} { fail "no port win_ready" }
  set pin [net_driver [$port getNet]]
  while {$pin ne "NULL" && [wire_cell [$pin getInst]]} {
    set input NULL
    foreach iterm [[$pin getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set pin [net_driver [$input getNet]]
  }
  if {$pin eq "NULL"} { fail "win_ready has no driving gate" }
  set gate [$pin getInst]
  set term NULL
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reads_flop [$iterm getNet] $stages]} {
      set term $iterm
      break
    }
  }
  if {$term eq "NULL"} { fail "no input of [$gate getName] reads a flop that the first stage feeds" }
  set old [$term getNet]
  $term disconnect
  $term connect $first_net
  puts "damage: [$gate getName]/[[$term getMTerm] getName] ahead of win_ready moved from [$old getName] onto [$first_net getName], the output of [$first getName]"
}

switch $damage {
  slvt { swap_to_slvt }
  macros { add_banks }
  channel { move_slice }
  clock { delay_bank_clock }
  tree_slew { weaken_tree_buffer }
  scan { open_scan_pin SI }
  scan_enable { open_scan_pin SE }
  gate_test_enable { invert_gate_test_enable }
  reset_first_stage { reset_term_to_first_stage }
  default { fail "unknown damage $damage" }
}
write_db $::env(OUTPUT)
puts "damage: wrote $::env(OUTPUT)"
