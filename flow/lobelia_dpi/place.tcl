# lobelia_dpi placement

source flow/lib/open.tcl
source flow/lib/pins.tcl
source flow/lib/top_pins.tcl
source flow/lib/top_scan.tcl
source flow/lib/top_checks.tcl
set step $::env(PLACE_STEP)
set report_dir $build_dir/reports
file mkdir $report_dir

# The output gate of a port and the port's buffer: the buffer drives the
# port, and the gate drives the buffer.
proc port_gate {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "place: no port $name" }
  set buffer [[$port getNet] getFirstOutput]
  if {$buffer eq "NULL"} { error "place: port $name has no driver" }
  set buffer [$buffer getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL"} { error "place: driver [$buffer getName] of $name is no port buffer" }
  set gate [[$input getNet] getFirstOutput]
  if {$gate eq "NULL"} { error "place: port buffer [$buffer getName] of $name has no driver" }
  return [list $port $buffer [$gate getInst]]
}

# The registers that start the paths into a held gate: each input is
# followed back through buffers and inverters to a register, and through
# one gate (a test bypass gate, say) to the registers behind its inputs.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
proc register_behind {iterm} {
  while {true} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[is_register $inst]} { return [list $inst] }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return [list gate $inst] }
    set iterm [$inst findITerm A]
  }
}
proc registers_into_gate {gate} {
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set behind [register_behind $iterm]
    if {[lindex $behind 0] eq "gate"} {
      foreach input [[lindex $behind 1] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set next [register_behind $input]
        if {[llength $next] == 1} { lappend found [lindex $next 0] }
      }
    } elseif {[llength $behind] == 1} {
      lappend found [lindex $behind 0]
    }
  }
  return [lsort -unique $found]
}

if {$step eq "global"} {
  open_top_stage $build_dir/2_floorplan.odb ss
  set_dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

  # buffer the ports
  buffer_ports

  # Scan flops are kept from the repairs (dont_use_cells), so the
  # registers that start the paths into each gate held at its pin are
  # given the fastest scan flop here: SDFHx4 in SLVT gives 41 ps from clock
  # to QN at SS, against 68 ps for the SDFHx1 in LVT that synthesis maps.
  if {[info exists port_gates_at_pins]} {
    set block [ord::get_db_block]
    foreach name $port_gates_at_pins {
      foreach inst [registers_into_gate [lindex [port_gate $block $name] 2]] {
        set old [[$inst getMaster] getName]
        if {![regexp {^SDFH} $old]} { error "place: [$inst getName] ($old) into $name's gate is no scan flop" }
        set master [[ord::get_db] findMaster [kit_cell SDFHx4 SLVT]]
        $inst swapMaster $master
        puts "place: $name: register [$inst getName] sized from $old to [$master getName]"
      }
    }
  }

  # place the cells, then the pins beside the cells they serve
  # The final revision keeps the pins that its floorplan copied from the
  # base.
  if {[info exists pins_database]} {
    puts "pins: kept as copied from $pins_database"
  } else {
    global_placement -skip_io -density $place_density
    place_top_pins
  }

  # Hold the output gate of each port that a level names, and the port's
  # buffer, beside the port's pin while the rest is placed, so that the
  # long wires into the gate come from its inputs and are buffered there,
  # and not from the gate and its buffer to the pin. Detailed placement then
  # legalizes them.
  set held {}
  if {[info exists port_gates_at_pins]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach name $port_gates_at_pins {
      lassign [port_gate $block $name] port buffer gate
      set box [[lindex [$port getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts [format "place: %s's gate %s and buffer %s held at its pin, %.1f %.1f um" $name \
        [$gate getName] [$buffer getName] [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
      foreach inst [list $buffer $gate] {
        set master [$inst getMaster]
        set cx [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set cy [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $cx $cy
        $inst setPlacementStatus FIRM
        lappend held $inst
        set x [expr {$cx < $x ? $cx - [$master getWidth] : $cx + [$master getWidth]}]
      }
    }
  }

  # place for timing and routability
  global_placement -timing_driven -routability_driven -density $place_density
  foreach inst $held { $inst setPlacementStatus PLACED }

  # stitch the chains by location
  stitch_top_chains

  # checks
  global_connect
  estimate_parasitics -placement
  check_top_setup $report_dir/3_1_check_setup.rpt
  check_macros
  check_supplies {VDD VSS} floorplan
  report_worst_slack -max -digits 1
  write_stage $build_dir/3_1_place_global.odb
  exit
}

open_top_stage $build_dir/3_1_place_global.odb ss
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Repeaters on the long wires into a gate held at its pin. Each input is
# followed back through the chain of buffers that global placement put on
# it, to the gate or register that drives it, and every wire of that chain
# longer than $port_gate_repeater_um is cut into equal parts no longer than
# that, on the straight line between its ends. Left to the setup repair, the
# core reset's 290 um path into match_valid's gate kept a 170 um wire from
# one BUFx16f and cost 175 ps at the gate's input on estimated wires,
# against a budget of 360 ps for the whole path.
proc input_chain {iterm} {
  set wires {}
  set load $iterm
  while {true} {
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    lappend wires [list $net $driver $load]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$net getITermCount] != 2 || [$net getBTermCount]} break
    set load [$inst findITerm A]
  }
  return $wires
}
if {[info exists port_gates_at_pins]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach name $port_gates_at_pins {
    set gate [lindex [port_gate $block $name] 2]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      set wire_index 0
      foreach wire [input_chain $iterm] {
        lassign $wire net driver load
        lassign [$driver getAvgXY] - dx dy
        lassign [$load getAvgXY] - lx ly
        set length [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $units}]
        set count [expr {max(int(ceil($length / $port_gate_repeater_um)) - 1, 0)}]
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        set load_pin [get_pins $load_name]
        set sta_net [get_nets [$net getName]]
        # from the load back to the driver, each repeater driving the last
        for {set index $count} {$index >= 1} {incr index -1} {
          set x [expr {($dx + ($lx - $dx) * $index / ($count + 1.0)) / $units}]
          set y [expr {($dy + ($ly - $dy) * $index / ($count + 1.0)) / $units}]
          set repeater ${name}_repeater_${pin}_${wire_index}_$index
          insert_buffer -buffer_cell [kit_cell BUFx6f SLVT] -net $sta_net -load_pins $load_pin \
            -location [list $x $y] -buffer_name $repeater -net_name ${repeater}_net

          # take the inserted buffer as the next load, by the name that it got
          set inserted [[[[$load getNet] getFirstOutput] getInst] getName]
          set load_pin [get_pins $inserted/A]
          set load [[$block findInst $inserted] findITerm A]
        }
        # A gate at the start of the chain drives its wire through a buffer
        # beside it, since a logic gate's weak output (an AO21x2 bypass
        # gate: 93 ps of slew into 67 um) slows the first repeater too.
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![is_register [$driver getInst]] && $length > $port_gate_buffer_um} {
          set repeater ${name}_repeater_${pin}_${wire_index}_0
          insert_buffer -buffer_cell [kit_cell BUFx6f SLVT] -net $sta_net -load_pins $load_pin \
            -location [list [expr {double($dx) / $units}] [expr {double($dy) / $units}]] \
            -buffer_name $repeater -net_name ${repeater}_net
          incr count
        }
        puts [format "place: %s, %.1f um from %s to %s, %d repeaters" $name $length \
          [[$driver getInst] getName] $load_name $count]
        incr wire_index
      }
    }
  }
}

# Keep the repaired chains as they are, in SLVT: the setup repair's buffer
# removal took out one of their buffers and left a 120 um wire into a
# repeater (75 ps).
if {[info exists port_gates_at_pins]} {
  foreach name $port_gates_at_pins {
    set gate [lindex [port_gate $block $name] 2]
    set kept {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach wire [input_chain $iterm] {
        set inst [[lindex $wire 1] getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          # in SLVT, since a kept cell gets no threshold swap
          regsub {_ASAP7_75t_.*$} $master {} base
          $inst swapMaster [[ord::get_db] findMaster [kit_cell $base SLVT]]
          lappend kept [$inst getName]
        }
      }
    }
    # supplies first, since global_connect leaves a kept cell alone
    global_connect
    if {[llength $kept]} { set_dont_touch [get_cells $kept] }
    puts "place: $name, [llength $kept] buffers of the chains into its gate kept from the repairs"
  }
}

# repair slew, capacitance and fan-out, then legalize
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# repair setup with estimated wires, then legalize again
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# checks
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_top_setup $report_dir/3_check_setup.rpt

# reports
report_cells $report_dir/3_cells.rpt
report_timing $report_dir/3_timing.rpt
write_layout_image $report_dir/3_place.png
write_stage $build_dir/3_place.odb

# estimate congestion by a global route
# The routes stay out of the stage database, since routing starts afresh
# after the clock tree.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -file $report_dir/3_global_route.rpt \
  {global_route -allow_congestion -congestion_report_file $report_dir/3_congestion.rpt -verbose}
set overflow [regexp -inline {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} [exec cat $report_dir/3_global_route.rpt]]
puts "congestion: overflow [lindex $overflow 3] (horizontal [lindex $overflow 1], vertical [lindex $overflow 2])"

# picture the congestion of the spine
gui::show "source flow/lobelia_dpi/congestion_image.tcl" false
