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

switch $damage {
  slvt { swap_to_slvt }
  macros { add_banks }
  channel { move_slice }
  clock { delay_bank_clock }
  tree_slew { weaken_tree_buffer }
  scan { open_scan_pin SI }
  scan_enable { open_scan_pin SE }
  gate_test_enable { invert_gate_test_enable }
  default { fail "unknown damage $damage" }
}
write_db $::env(OUTPUT)
puts "damage: wrote $::env(OUTPUT)"
