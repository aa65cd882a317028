# lobelia_dpi clock tree

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/top_checks.tcl
source flow/lib/top_clock.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# both corners, slow for setup and fast for hold
open_top_stage $build_dir/3_place.odb {ss ff}
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The kit's clock wire figure is for M2. Clock nets are routed on M4 and
# above here, so they are estimated with M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# take every sink off the core clock port
set port_net [[$block findBTerm $clock_port] getNet]
set slice_pins {}
set flop_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend slice_pins $iterm } else { lappend flop_pins $iterm }
}
foreach iterm [concat $slice_pins $flop_pins] { $iterm disconnect }
puts "clock: [llength $slice_pins] slice clock pins and [llength $flop_pins] register clock pins taken off $clock_port"

# group the slice clock pins by column
set columns {}
set spine_y 0.0
foreach iterm $slice_pins {
  lassign [iterm_centre $iterm] x y
  dict lappend columns $x $iterm
  set spine_y [expr {$spine_y + $y}]
}
set spine_y [expr {$spine_y / [llength $slice_pins] / $dbu}]
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != $slice_columns || $slice_columns % 2} {
  error "clock: slice clock pins stand in [llength $column_xs] columns, expected $slice_columns"
}

# trunk up the centre channel to the middle of the spine
# The port's driver is weak, so the first buffer stands at the pin.
set port_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
# The trunk's long wires are repeated halfway, because a single wire of
# 136 um gave 79 ps of slew at the slow corner, routed.
set net [add_clock_cell clock_trunk_port $clock_trunk_buffer $port_net $centre_x [expr {$core_y + 1.0}]]
set net [add_clock_cell clock_trunk_middle $clock_trunk_buffer $net $centre_x [expr {($core_y + 1.0 + $spine_y) / 2.0}]]
set centre_net [add_clock_cell clock_trunk_centre $clock_trunk_buffer $net $centre_x $spine_y]
set trunk_cells {clock_trunk_port clock_trunk_middle clock_trunk_centre}

# branches east and west along the spine
# A branch buffer stands midway between two columns and a column buffer
# between the column's two slice pins, so every pin sees the same wire from
# the centre.
set branch_nets {}
for {set pair 0} {$pair < $slice_columns / 2} {incr pair} {
  set pair_xs [lrange $column_xs [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set middle [expr {([tcl::mathop::+ {*}$pair_xs]) / 2.0 / $dbu}]
  set net [add_clock_cell clock_repeater_$pair $clock_trunk_buffer $centre_net [expr {($centre_x + $middle) / 2.0}] $spine_y]
  set branch_net [add_clock_cell clock_branch_$pair $clock_trunk_buffer $net $middle $spine_y]
  lappend trunk_cells clock_repeater_$pair clock_branch_$pair
  foreach x $pair_xs {
    set column [lsearch $column_xs $x]
    set net [add_clock_cell clock_column_$column $clock_column_buffer $branch_net [expr {$x / double($dbu)}] $spine_y]
    lappend trunk_cells clock_column_$column
    lappend branch_nets $branch_net
    foreach iterm [dict get $columns $x] { $iterm connect $net }
  }
}
puts [format "clock: trunk of %d buffers, centre at %.3f %.3f um" [llength $trunk_cells] $centre_x $spine_y]

# Route the trunk's long wires at double spacing. They keep the minimum
# width: the deck forbids even multiples of it, and at triple width the
# joins of the wide wires to their vias broke the router's rectangle rule on
# M5 in ways that it could not repair. The column nets are left out, because
# the global router cannot reach the slice clock pins with the rule.
create_ndr -name clock_trunk -spacing *2
foreach name $trunk_cells {
  if {![string match clock_column_* $name]} { assign_ndr -ndr clock_trunk -net clknet_$name }
}

# give each top register to the nearest column
set column_flops {}
foreach iterm $flop_pins {
  set x [lindex [iterm_centre $iterm] 0]
  set best 0
  foreach column_x $column_xs {
    if {abs($column_x - $x) < abs([lindex $column_xs $best] - $x)} { set best [lsearch $column_xs $column_x] }
  }
  dict lappend column_flops $best $iterm
}

# delay chains ahead of the register trees
# The register trees hang late, so that their registers are clocked with
# the slices' own flops. A column's tree hangs from its branch net ahead of
# the column buffer, because a tree and one stage behind the column buffer
# were already later than the slice flops. Stages are added or taken at the
# head of a chain, and the tail keeps driving the tree's root net.
set chain_count 0
proc add_chain_stage {key} {
  global chains chain_sources chain_places chain_count clock_delay_buffer
  set name clock_delay_$chain_count
  incr chain_count
  lassign [dict get $chain_places $key] x y
  set output [add_clock_cell $name $clock_delay_buffer [dict get $chain_sources $key] $x $y]
  set stage [[ord::get_db_block] findInst $name]
  set chain [dict get $chains $key]
  if {[llength $chain]} {
    set head [[lindex $chain 0] findITerm A]
    $head disconnect
    $head connect $output
  }
  dict set chains $key [linsert $chain 0 $stage]
}

proc remove_chain_stage {key} {
  global chains chain_sources
  set chain [dict get $chains $key]
  set head [lindex $chain 0]
  set output [[$head findITerm Y] getNet]
  set next [[lindex $chain 1] findITerm A]
  $next disconnect
  $next connect [dict get $chain_sources $key]
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  dict set chains $key [lrange $chain 1 end]
}

# Hang a set of register clock pins from a new chain and return its root.
proc add_chain {key source x y iterms} {
  global chains chain_sources chain_places clock_delay_stages
  dict set chains $key {}
  dict set chain_sources $key $source
  dict set chain_places $key [list $x $y]
  add_chain_stage $key
  set root [[[lindex [dict get $chains $key] end] findITerm Y] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $root
  }
  for {set stage 1} {$stage < $clock_delay_stages} {incr stage} { add_chain_stage $key }
  puts "clock: chain $key, [llength $iterms] registers on [$root getName]"
  return [$root getName]
}

set chains {}
set chain_sources {}
set chain_places {}
set roots {}
set chain_flops {}
set chain_clocks {}
for {set column 0} {$column < $slice_columns} {incr column} {
  set x [expr {[lindex $column_xs $column] / double($dbu)}]
  lappend roots [add_chain $column [lindex $branch_nets $column] $x [expr {$spine_y + 2.0}] [dict get $column_flops $column]]
  dict set chain_flops $column [dict get $column_flops $column]
  dict set chain_clocks $column $clock_port
}

# The config registers are delayed by as much. In shift mode both clocks
# run in phase, and the paths from the config registers into the core
# registers would otherwise miss hold by the difference in insertion.
set cfg_bterm [$block findBTerm cfg_clk]
set cfg_net [$cfg_bterm getNet]
set cfg_pins [$cfg_net getITerms]
set cfg_box [lindex [[lindex [$cfg_bterm getBPins] 0] getBoxes] 0]
set cfg_x [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2.0 / $dbu}]
set cfg_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 1.0}]
lappend roots [add_chain cfg $cfg_net $cfg_x $cfg_y $cfg_pins]
dict set chain_flops cfg $cfg_pins
dict set chain_clocks cfg cfg_clk

# register trees
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $roots -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

# bring far sinks within reach of a leaf buffer
set clock_leaf_count 0
bring_leaves_to_sinks $roots $clock_leaf_radius $clock_leaf_buffer
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Set each chain's length so that the mean arrival of its registers is the
# mean slice pin arrival plus the slice's own insertion, at the slow corner.
# Each round measures the delay of a stage from the chain as it stands.
set target_insertion [dict get $slice_clock_insertion ss]
for {set round 0} {$round < 3} {incr round} {
  lassign [arrival_range $slice_pins $clock_port ss] pin_low pin_high pin_mean
  set changed 0
  dict for {key chain} $chains {
    set clock [dict get $chain_clocks $key]
    lassign [arrival_range [dict get $chain_flops $key] $clock ss] flop_low flop_high flop_mean
    set chain_in [arrival [pin_of [[lindex $chain 0] findITerm A]] $clock ss]
    set chain_out [arrival [pin_of [[lindex $chain end] findITerm Y]] $clock ss]
    set stage_delay [expr {($chain_out - $chain_in) / [llength $chain]}]
    set error [expr {$pin_mean + $target_insertion - $flop_mean}]
    set change [expr {round($error / $stage_delay)}]
    puts [format "clock: round %d, chain %s, slice pins %.1f ps, registers %.1f ps, target %.1f ps, %d stages of %.1f ps, %+d" \
      $round $key $pin_mean $flop_mean [expr {$pin_mean + $target_insertion}] [llength $chain] $stage_delay $change]
    if {[llength $chain] + $change < 1} {
      error "clock: the register tree of chain $key alone is [format %.0f [expr {-$error}]] ps late against the slices"
    }
    for {} {$change > 0} {incr change -1} {
      add_chain_stage $key
      set changed 1
    }
    for {} {$change < 0} {incr change} {
      remove_chain_stage $key
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# even out the leaves and legalize, then hold the trunk and chains in place
# The slice clock nets are no leaves for registers.
move_sinks_off_branches 1

# The tree builder's legalization can take a chain's first stage far from
# the rest of its chain (the base top's cfg_clk chain ended 65 um down the
# centre channel, and its input saw 61.7 ps at SS, routed), and a branch
# buffer can drive a spread of leaf buffers (the final top's saw 65.4 ps).
# Nets above 45 ps on estimated wires are repaired, which read 52.4 and
# 56.5 ps for those two.
set chain_cells [concat {*}[dict values $chains]]
repair_tree_slew $roots $chain_cells 45 \
  {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
detailed_placement
foreach name $trunk_cells { [$block findInst $name] setPlacementStatus FIRM }
dict for {key chain} $chains {
  foreach inst $chain { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

# tree figures without derates
report_top_clock {ss ff} $slice_clock_insertion $report_dir/4_clock.rpt
foreach corner {ss ff} {
  dict for {key iterms} $chain_flops {
    lassign [arrival_range $iterms [dict get $chain_clocks $key] $corner] low high mean count
    puts [format "clock: %s chain %s, %d registers %.1f to %.1f ps, mean %.1f ps, %d delay stages" \
      $corner $key $count $low $high $mean [llength [dict get $chains $key]]]
  }
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair setup, then hold with a margin at both corners, and legalize
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# checks and reports
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_top_setup $report_dir/4_check_setup.rpt
report_cells $report_dir/4_cells.rpt
report_timing $report_dir/4_timing.rpt
puts "hold: [llength [get_cells -quiet hold*]] hold buffers"
report_clock_slew [list $clock_port cfg_clk]
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_stage $build_dir/4_1_cts.odb
