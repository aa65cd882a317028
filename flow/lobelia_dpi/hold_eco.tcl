# lobelia_dpi hold repair on the routed top

source flow/lib/open.tcl
source flow/lib/route.tcl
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
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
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

# repair slew and hold in the free space
# The margin is small, since the wires are extracted.
remove_fillers
global_route -start_incremental
repair_design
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

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the round did not touch. Unroute that net too and route again.
for {set attempt 1} {1} {incr attempt} {
  set stopped [catch {
    tee -variable route_log [list detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 12 -verbose 1]
  } message]
  if {!$stopped} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 5} { error $message }
  foreach {- pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: routing stopped at $pin without an access point, net [$net getName] unrouted"
  }
}
write_stage $build_dir/$stage.odb

# timing on the extracted wires
# Rerouting a repaired net can move its delay by 15 ps, so another round,
# in a session of its own, follows while hold misses.
annotate_routed_parasitics $build_dir/$stage.spef {ss ff}
set slack [report_corner_slack {ss ff}]
set hold_worst [tcl::mathfunc::min [lindex [dict get $slack ss] 2] [lindex [dict get $slack ff] 2]]
if {$hold_worst < 0.0} {
  set handle [open $again w]
  puts $handle $hold_worst
  close $handle
  puts [format "eco: %s, hold %.1f ps after round %d, another round follows" $mode $hold_worst $round]
}
