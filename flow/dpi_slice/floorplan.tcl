# dpi_slice floorplan

source flow/lib/open.tcl

# netlist and constraints
read_views ss
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_func

# outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# drop synthesis buffers and give every tie load its own tie cell
remove_buffers
repair_tie_fanout [lindex $tie_cells 0]/[lindex $tie_cells 1]
repair_tie_fanout [lindex $tie_cells 2]/[lindex $tie_cells 3]

# swap flops for scan flops
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Move a macro up, and right if turned, by less than one track pitch, so
# that its pins lie on the tracks of their layer. With the banks off the
# M4 tracks the detailed router found no path to 49 of their pins
# (DRT-0255). Pins on a south or north edge are reached from the layer
# above, so they go on its tracks too.
proc snap_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$layer getDirection] ne "HORIZONTAL"} { error "floorplan: [$inst getName] has pins on vertical [$layer getName]" }
  set pin [$iterm getBBox]
  set outline [$inst getBBox]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set dy [expr {($origin - ([$pin yMin] + [$pin yMax]) / 2) % $step}]
  set dx 0
  if {[$pin yMin] == [$outline yMin] || [$pin yMax] == [$outline yMax]} {
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    lassign [[$block findTrackGrid $above] getGridPatternX 0] origin count step
    set dx [expr {($origin - ([$pin xMin] + [$pin xMax]) / 2) % $step}]
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# find the banks by master and instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp $bank_pattern [$inst getName] -> engine bank]} {
    error "floorplan: bank [$inst getName] does not match $bank_pattern"
  }
  dict set banks $engine $bank $inst
}
if {[dict size $banks] != 2} { error "floorplan: expected two engines, found [dict keys $banks]" }

# place each engine's cluster: engine 0 against the west edge, engine 1
# against the east edge, logic column between the bank pairs
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [$bank_master_db getWidth]
set bank_height [$bank_master_db getHeight]
set cluster_width [expr {2 * $bank_width + [um $logic_column_width]}]
set columns {}
foreach engine [lsort [dict keys $banks]] {
  set x0 [expr {$engine == 0 ? [$core xMin] : [$core xMax] - $cluster_width}]
  set y0 [$core yMin]
  set tops {}
  foreach bank [lsort -integer [dict keys [dict get $banks $engine]]] {
    set inst [dict get $banks $engine $bank]
    lassign [dict get $bank_corners $bank] row side orient
    set x [expr {$side eq "left" ? $x0 : $x0 + $cluster_width - $bank_width}]
    set y [expr {$row eq "lower" ? $y0 : [dict get $tops $side]}]
    $inst setOrient $orient
    $inst setLocation $x $y
    snap_pins_to_tracks $inst
    $inst setPlacementStatus FIRM
    dict set tops $side [[$inst getBBox] yMax]
    lassign [$inst getLocation] x y
    puts "floorplan: [$inst getName] $orient at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  dict set columns $engine [list [expr {$x0 + $bank_width}] [expr {$x0 + $bank_width + [um $logic_column_width]}] \
    [tcl::mathfunc::max {*}[dict values $tops]]]
}

# place the window buffer under the pin edge, centred on the clock pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $window_master} { set window $inst }
}
set window_db [[ord::get_db] findMaster $window_master]
set window_width [$window_db getWidth]
set window_height [$window_db getHeight]
if {$window_orient in {R90 R270 MXR90 MYR90}} {
  set window_width [$window_db getHeight]
  set window_height [$window_db getWidth]
}
set x [expr {([$core xMin] + [$core xMax] - $window_width) / 2}]
set y [expr {[$core yMax] - [um $window_top_gap] - $window_height}]
$window setOrient $window_orient
$window setLocation $x $y
snap_pins_to_tracks $window
$window setPlacementStatus FIRM
lassign [$window getLocation] x y
puts "floorplan: [$window getName] $window_orient at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
check_macros

# keep-outs, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# hold room for the depth checks at the north end of each logic column
set placement_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set placement_area [expr {$placement_area - double([$box getDX]) * [$box getDY]}]
}
set reserve_area [expr {$reserve_pct / 100.0 * $placement_area / 2 / (1 - $reserve_density)}]
set reserve_dy [um $reserve_height]
dict for {engine column} $columns {
  lassign $column left right top
  set centre [expr {($left + $right) / 2}]
  set half [expr {round($reserve_area / $reserve_dy / 2)}]
  set y1 [expr {$top + [um $macro_halo_y]}]
  set region [list [expr {($centre - $half) / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {($centre + $half) / double($dbu)}] [expr {($y1 + $reserve_dy) / double($dbu)}]]
  create_blockage -region $region -max_density [expr {round($reserve_density * 100)}]
  puts "floorplan: engine $engine reserve [format {%.1f %.1f %.1f %.1f} {*}$region] at [expr {round($reserve_density * 100)}]% density"
}

# power grid
source flow/lib/pdn.tcl

# pins on the north edge, off the M5 straps, clock at the centre
source flow/lib/pins.tcl
place_edge_pins

# checks
check_supplies {VDD VSS} floorplan
report_design_area
write_stage $build_dir/2_floorplan.odb
