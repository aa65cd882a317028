# Scan insertion

# Replace each DFFHQN by its scan twin SDFH, keeping its name. Both store
# the inverted D, so the functional netlist is unchanged. SE goes to the scan
# enable port and SI stays open until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $::scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_\w+$} $master -> base]} continue
    set scan_master [$db findMaster [kit_cell [dict get $::scan_flop_map $base] $::scan_vt]]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take a port off its net, and remove the tie cells or buffers that then
# drive nothing.
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {[llength $loads] || $driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch the scan flops into chains by location. The core is split into one
# vertical band per chain, and each band is walked in strips that go down
# and up in turn, starting from the band's scan pins.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] { lappend flops [list {*}[inst_centre $inst] $inst] }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chains $::scan_chains
  set strip_width [$block micronsToDbu 10]
  set buffer [[ord::get_db] findMaster $::buffer_cell]
  set report {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]
    set scan_in [$block findBTerm [format $::scan_in_pattern $chain]]
    set scan_out [$block findBTerm [format $::scan_out_pattern $chain]]

    # order the strips from the scan pins' side
    set west [lindex $band 0 0]
    set east [lindex $band end 0]
    set pin_x [[$scan_in getBBox] xMin]
    set from_west [expr {abs($pin_x - $west) <= abs($pin_x - $east)}]
    set strips {}
    foreach entry $band {
      set offset [expr {$from_west ? [lindex $entry 0] - $west : $east - [lindex $entry 0]}]
      dict lappend strips [expr {$offset / $strip_width}] $entry
    }
    set order {}
    set down 1
    foreach index [lsort -integer [dict keys $strips]] {
      set sorted [lsort -integer -index 1 [dict get $strips $index]]
      if {$down} { set sorted [lreverse $sorted] }
      lappend order {*}[lmap entry $sorted { lindex $entry 2 }]
      set down [expr {!$down}]
    }

    # keep synchronizer first stages away from the chain's end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [no_chain_end [lindex $order $end]]} { incr end -1 }
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [linsert [lreplace $order $end $end] end $moved]
    }

    # connect scan_in, flop to flop, and the last flop through a buffer
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }
    free_port $scan_out
    set name scan_out_buffer_$chain
    set output [odb::dbNet_create $block scan_out_net_$chain]
    set cell [odb::dbInst_create $block $buffer $name]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $scan_out connect $output
    lassign [inst_centre [lindex $order end]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED

    lappend report "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  foreach line $report { puts "scan: $line" }
}

proc no_chain_end {inst} {
  foreach pattern $::scan_no_chain_end {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
