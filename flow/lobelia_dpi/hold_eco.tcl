# lobelia_dpi hold repair on the routed top

source flow/lib/open.tcl
source flow/lib/route.tcl
source flow/lib/hold_wires.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)

# One mode a round, because a session holds one set of constraints. The
# round times the routed wires of the database that it starts from.
read_top_libs {ss ff}
read_db $::env(ECO_IN)
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
set_top_wire_model
set_dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_SPEF) }

# Input ports are repaired with more hold margin than the constraints give.
# A port's budget counts from the clock arrival at the register nearest the
# mean arrival, and the flat view takes that mean over every register, the
# slices' flops included, where this session sees only the top's registers.
# In run release_1_0b the flat reference of core_clk in the final pair came
# 7.1 ps before the top's own, and a port path that the top's round had left
# with 4.5 ps of hold missed by 2.3 ps in the flat view. The round therefore
# times every port's data as arriving $input_hold_margin ps earlier than
# the constraints say, in both modes. Sign-off times the constraints as
# they stand.
set input_hold_margin 10
set moved [move_input_min_delays $input_hold_margin $report_dir/${stage}_constraints.sdc]
puts "eco: $mode, $moved minimum input delays moved $input_hold_margin ps earlier for the repair"
set slack [report_corner_slack {ss ff}]

# nets that the router left with markers
set marked {}
if {[file exists $::env(ECO_MARKERS)]} {
  set handle [open $::env(ECO_MARKERS)]
  foreach line [split [read $handle] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] { dict set marked $name 1 }
  }
  close $handle
}
puts "eco: [dict size $marked] nets with router markers in $::env(ECO_MARKERS)"

# Pass the database on when nothing needs repair. A later round, which
# starts from the database that the round before routed, stops once hold is
# met on the extracted wires.
set round $::env(ECO_ROUND)
set again $build_dir/$stage.again
file delete $again
set hold_worst [tcl::mathfunc::min [lindex [dict get $slack ss] 2] [lindex [dict get $slack ff] 2]]

# Inputs held by case analysis in both modes (flow/LEVEL/static_inputs.tcl):
# the global route repairs their slew, and the func round checks it again
# with the case analysis lifted, and repairs what is left before it sets
# the case analysis again for the hold repair.
read_static_inputs
proc lift_round {} { expr {$::mode eq "func" && [lift_static_inputs]} }
proc hold_round {} { if {$::mode eq "func"} hold_static_inputs }
if {[lift_round]} {
  puts "eco: $mode, case analysis lifted from [dict keys $static_inputs] for the slew and load repair"
}
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
puts "eco: $mode, [regexp -all -line {VIOLATED} $electrical] slew or load violations"
set clean [expr {![string match *VIOLATED* $electrical] && ![dict size $marked]}]
if {$round > 1 && $hold_worst >= 0.0 && $clean} {
  puts [format "eco: %s, hold %.1f ps after %d rounds" $mode $hold_worst [expr {$round - 1}]]
  exit
}
if {$round == 1 && $hold_worst >= 5.0 && $clean} {
  puts [format "eco: %s, hold %.1f ps and no slew or load violation, nothing to repair" $mode $hold_worst]
  write_stage $build_dir/$stage.odb
  file copy -force $::env(ECO_SPEF) $build_dir/$stage.spef
  exit
}

# note every cell and its master
set block [ord::get_db_block]
set old_masters {}
foreach inst [$block getInsts] { dict set old_masters [$inst getName] [[$inst getMaster] getName] }

# Split the routed wires that break a slew or load limit on the extracted
# parasitics. repair_design in this session has no estimate of the routed
# wires (EST-0027) and judges them by wire load alone, so in run
# repairs_signoff it left a 127 um wire into scan_out[2]'s port buffer at
# 0.34 ns of slew, and two inverters that drive data pins of two slices at
# 0.339 and 0.323 ns, against 0.32. A buffer goes midway between the
# driver and the loads that it takes: the load pin that is over its limit,
# or every load of a driver pin that is over it, so that each half of the
# wire has a driver of its own. Placement then legalizes the buffers.
proc electrical_violators {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line - name]} {
      error "eco: cannot read the violation line '$line'"
    }
    dict set pins $name 1
  }
  return [dict keys $pins]
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "eco: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  return [list $x $y]
}
# A point inside a slice moves to the nearest point 1 um outside its edge.
proc outside_macros {block x y} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] / $units - 1}] [expr {[$box yMin] / $units - 1}] \
      [expr {[$box xMax] / $units + 1}] [expr {[$box yMax] / $units + 1}]] x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}
proc split_violating_wires {block names} {
  set count 0
  set units [$block getDbUnitsPerMicron]
  foreach name $names {
    if {![regexp {^(.+)/([^/]+)$} $name - inst_name mterm_name]} {
      error "eco: $name over its limit is a port, which the round does not repair"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name for $name" }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL"} { error "eco: no pin $name" }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco: net [$net getName] of $name has no driver" }
    set load_iterms [list $iterm]
    if {[$iterm isOutputSignal]} {
      set load_iterms {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend load_iterms $load }
      }
    }
    set loads {}
    set sx 0
    set sy 0
    foreach load $load_iterms {
      lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      lassign [iterm_xy $load] lx ly
      incr sx $lx
      incr sy $ly
    }
    if {![llength $loads]} { error "eco: net [$net getName] of $name has no load" }
    lassign [iterm_xy $driver] dx dy
    set x [expr {($dx + double($sx) / [llength $loads]) / 2 / $units}]
    set y [expr {($dy + double($sy) / [llength $loads]) / 2 / $units}]
    lassign [outside_macros $block $x $y] x y
    set cell [kit_cell BUFx6f LVT]
    set buffer eco_slew_${::mode}_$::env(ECO_ROUND)_$count
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco: %s, %s over its limit, %s %s at (%.1f, %.1f) um takes %d loads" \
      $::mode $name $cell $buffer $x $y [llength $loads]]
    incr count
  }
  return $count
}

# repair slew and hold in the free space
# The margin is small, since the wires are extracted.
remove_fillers
global_route -start_incremental
split_violating_wires $block [electrical_violators $electrical]
repair_design
hold_round
repair_timing -hold -hold_margin 5

# Legalize with the unchanged cells locked, so that only new and resized
# cells move, and far enough to reach the free rows where the spine is full.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked { $inst setPlacementStatus PLACED }

# Unroute every net with a marker, and any net on a new or resized cell
# that still holds its old wires.
set rerouted 0
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental
puts "eco: $mode, [llength $changed] new or resized cells, $rerouted routed nets unrouted"

# fill, reconnect and route the changes
set filler_cells {}
foreach vt $vt_list {
  lappend filler_cells [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Route the nets that the round unrouted or made, and only those, in a
# session of its own that holds every other routed net (flow/lib/eco_route.tcl),
# so that the router leaves the clock tree and the neighbours as they are.
# That router does not judge corner spacing against the held wires: in run
# release_1_0b it left two corner spacing markers between a routed net and a
# held one, which sign-off found. So the routes are checked against every
# neighbour, held or not, in a session of their own (flow/lib/eco_check.tcl),
# and a net that breaks a rule is routed again together with the unheld
# net that it breaks it with, for at most three passes.
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  lappend to_route [$net getName]
}
set eco_dir $build_dir/eco/$stage
file delete -force $eco_dir
file mkdir $eco_dir
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set left 0
set broken {}
set routed_nets {}
for {set pass 1} {[llength $to_route] && $pass <= 3} {incr pass} {
  set handle [open $eco_dir/nets_$pass.txt w]
  puts $handle [join $to_route "\n"]
  close $handle
  write_def $eco_dir/in.def
  set ::env(ECO_DEF_IN) $eco_dir/in.def
  set ::env(ECO_NETS) $eco_dir/nets_$pass.txt
  set ::env(ECO_DEF_OUT) $eco_dir/out.def
  set ::env(ECO_DRC) $report_dir/${stage}_drc.rpt
  puts "eco: $mode, pass $pass, [llength $to_route] nets to route, log in $eco_dir/route_$pass.log"
  exec {*}$::env(OPENROAD) flow/lib/eco_route.tcl > $eco_dir/route_$pass.log 2>@1
  set handle [open $eco_dir/route_$pass.log]
  set violations [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
  close $handle
  if {![llength $violations]} { error "eco: $mode, pass $pass: no router result in $eco_dir/route_$pass.log" }
  set left [lindex $violations end]
  puts "eco: $mode, pass $pass, routed in [expr {[llength $violations] / 2}] router passes, $left violations left"
  exec $python flow/lib/def_wires.py $eco_dir/out.def $eco_dir/nets_$pass.txt $eco_dir/wires_$pass.txt
  apply_def_wires $block $eco_dir/wires_$pass.txt
  file delete $eco_dir/in.def $eco_dir/out.def
  set routed_nets [lsort -unique [concat $routed_nets $to_route]]

  # check the routes against every wire round them
  write_db $eco_dir/check.odb
  set handle [open $eco_dir/check_nets_$pass.txt w]
  puts $handle [join $routed_nets "\n"]
  close $handle
  set ::env(ECO_CHECK_DB) $eco_dir/check.odb
  set ::env(ECO_CHECK_NETS) $eco_dir/check_nets_$pass.txt
  set ::env(ECO_CHECK_OUT) $eco_dir/check_$pass.rpt
  exec {*}$::env(OPENROAD) flow/lib/eco_check.tcl > $eco_dir/check_$pass.log 2>@1
  file delete $eco_dir/check.odb
  set broken [routed_net_markers $block $eco_dir/check_$pass.rpt $routed_nets]
  set to_route {}
  if {![llength $broken]} {
    puts "eco: $mode, pass $pass, no rule broken round the routed nets"
  } elseif {$pass < 3} {
    puts "eco: $mode, pass $pass, rules broken by [join $broken {, }], routed again"
    foreach name $broken {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set to_route $broken
  } else {
    # Keep the routes, and name the nets to the next round, which reroutes
    # every net that its markers file names.
    puts "eco: $mode, rules still broken by [join $broken {, }] after three passes, another round follows"
    set handle [open $report_dir/${stage}_drc.rpt a]
    foreach name $broken { puts $handle "rule check after the ECO route\n\tsrcs: net:$name" }
    close $handle
    set left [expr {$left + [llength $broken]}]
  }
}
write_stage $build_dir/$stage.odb

# timing on the extracted wires
# Rerouting a repaired net can move its delay by 15 ps, so another round,
# in a session of its own, follows while hold misses.
annotate_routed_parasitics $build_dir/$stage.spef {ss ff}
set slack [report_corner_slack {ss ff}]
set hold_worst [tcl::mathfunc::min [lindex [dict get $slack ss] 2] [lindex [dict get $slack ff] 2]]
set lifted [lift_round]
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
set electrical_left [regexp -all -line {VIOLATED} $electrical]
puts "eco: $mode, $electrical_left slew or load violations on the extracted wires[expr {$lifted ? ", static inputs included" : ""}]"
if {$lifted} hold_round
if {$left > 0} {
  set handle [open $again w]
  puts $handle "$left violations"
  close $handle
  puts "eco: $mode, $left routing violations after round $round, another round follows"
} elseif {$hold_worst < 0.0} {
  set handle [open $again w]
  puts $handle $hold_worst
  close $handle
  puts [format "eco: %s, hold %.1f ps after round %d, another round follows" $mode $hold_worst $round]
} elseif {$electrical_left > 0} {
  set handle [open $again w]
  puts $handle "$electrical_left slew or load violations"
  close $handle
  puts "eco: $mode, $electrical_left slew or load violations after round $round, another round follows"
}
