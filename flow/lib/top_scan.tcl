# Scan chains of a level with several clock domains

# Scan flops grouped by the clock port that drives them, before the tree.
proc scan_flops_by_clock {} {
  set found {}
  foreach inst [scan_flops] {
    set net [[$inst findITerm CLK] getNet]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports] != 1} {
      error "scan: [$inst getName] is not clocked straight from a port"
    }
    dict lappend found [lindex $ports 0] $inst
  }
  return $found
}

# Order flops in strips across the x axis, going down and up in turn, from
# the end nearest the chain's scan input.
proc chain_order {flops pin_x} {
  set entries [lsort -integer -index 0 [lmap inst $flops { list {*}[inst_centre $inst] $inst }]]
  set west [lindex $entries 0 0]
  set east [lindex $entries end 0]
  set from_west [expr {abs($pin_x - $west) <= abs($pin_x - $east)}]
  set strip_width [[ord::get_db_block] micronsToDbu 10]
  set strips {}
  foreach entry $entries {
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
  return $order
}

# Connect scan_in, flop to flop, and the last flop through a buffer to
# scan_out, which loses the tie cell that held it in the RTL.
proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm [format $::scan_in_pattern $chain]]
  set scan_out [$block findBTerm [format $::scan_out_pattern $chain]]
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
  set output [odb::dbNet_create $block scan_out_net_$chain]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $scan_out connect $output
  lassign [inst_centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch each domain's flops into its chains. A domain with several chains
# is split into bands across the x axis, one band a chain.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set domains [scan_flops_by_clock]
  set chains {}
  foreach {chain clock} $::top_chains { dict lappend chains $clock $chain }
  if {[lsort [dict keys $domains]] ne [lsort [dict keys $chains]]} {
    error "scan: flops on clocks [dict keys $domains], chains for [dict keys $chains]"
  }
  dict for {clock numbers} $chains {
    set flops [lsort -integer -index 0 [lmap inst [dict get $domains $clock] { list {*}[inst_centre $inst] $inst }]]
    set total [llength $flops]
    set count [llength $numbers]
    set index 0
    foreach chain $numbers {
      set band [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      set pin_x [[[$block findBTerm [format $::scan_in_pattern $chain]] getBBox] xMin]
      set order [chain_order [lmap entry $band { lindex $entry 2 }] $pin_x]
      connect_chain $chain $order
      puts "scan: chain $chain ($clock): [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
      incr index
    }
  }
}
