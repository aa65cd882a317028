# lobelia_dpi floorplan

source flow/lib/open.tcl
source flow/lib/pins.tcl
source flow/lib/top_pins.tcl

# netlist and constraints
read_top_views ss
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_func
set_top_wire_model

# size the slice array from the slice outline
# The column pitch is a multiple of both the site width and the pitch of the
# slice pin layer, so that every slice lands on the placement grid with its
# pins on track.
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $kit_site]] ne "NULL"} break
}
set slice_master [[ord::get_db] findMaster dpi_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set pin_layer [[lindex [[lindex [[$slice_master findMTerm win_valid] getMPins] 0] getGeometry] 0] getTechLayer]
set a [$site getWidth]
set b [$pin_layer getPitch]
while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
set grid [ord::dbu_to_microns [expr {[$site getWidth] / $a * [$pin_layer getPitch]}]]

set column_pitch [expr {floor(($slice_width + $channel_limit) / $grid) * $grid}]
set channel [expr {$column_pitch - $slice_width}]
set array_width [expr {($slice_columns - 1) * $column_pitch + $slice_width}]
set north_offset [expr {ceil(($spine_height + $slice_height) / $row_height) * $row_height}]
set array_height [expr {$north_offset + $slice_height}]
set core_width [expr {$die_width - 2 * $core_inset}]
set core_height [expr {$die_height - 2 * $core_inset}]
if {$array_width > $core_width || $array_height > $core_height} {
  error "floorplan: a slice array of $array_width x $array_height um does not fit the $core_width x $core_height um core"
}
puts [format "floorplan: slice %.3f x %.3f um, grid %.3f um, channel %.3f um, spine %.3f um" \
  $slice_width $slice_height $grid $channel [expr {$north_offset - $slice_height}]]

# centre the slice array in the core
# The array's corner stays on the placement grid and the slice pin tracks,
# and on a row edge.
set core_x0 $core_inset
set core_y0 $core_inset
set array_x0 [expr {round(($die_width - $array_width) / 2 / $grid) * $grid}]
set array_y0 [expr {$core_y0 + floor(($core_height - $array_height) / 2 / $row_height) * $row_height}]
set core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $kit_site
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, slice array at %.3f %.3f" \
  $die_width $die_height $core_width $core_height $array_x0 $array_y0]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# drop synthesis buffers and give every tie load its own tie cell
remove_buffers
repair_tie_fanout [lindex $tie_cells 0]/[lindex $tie_cells 1]
repair_tie_fanout [lindex $tie_cells 2]/[lindex $tie_cells 3]

# swap flops for scan flops
swap_scan_flops

# place the slices
# Slices are taken in name order, so column c holds slices 2c (south, R0)
# and 2c+1 (north, MX), and every pin edge faces the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpi_slice"} { lappend slices [list [$inst getName] $inst] }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] { lindex $entry 1 }]
if {[llength $slices] != 2 * $slice_columns} {
  error "floorplan: found [llength $slices] slices, expected [expr {2 * $slice_columns}]"
}
set index 0
foreach inst $slices {
  set x [expr {$array_x0 + $index / 2 * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $array_y0] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$array_y0 + $north_offset}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  incr index
}
check_macros

# keep top cells off the slices
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# keep top wires below M7 off the slices
# The abstract blocks each slice layer over the slice's core only. The thin
# edges that it leaves open on M1 to M6, away from the pin edge, are blocked
# here, so that top nets cross a slice only on M7.
set tech [ord::get_db_tech]
set closed 0
foreach obstruction [$slice_master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] >= [[$tech findLayer M7] getRoutingLevel]} continue
  set x0 [$obstruction xMin]
  set x1 [$obstruction xMax]
  set y0 [$obstruction yMin]
  set y1 [$obstruction yMax]
  foreach inst $slices {
    set box [$inst getBBox]
    set left [$box xMin]
    if {[$inst getOrient] eq "R0"} {
      set bottom [expr {[$box yMin] + $y0}]
      set top [expr {[$box yMin] + $y1}]
    } else {
      set bottom [expr {[$box yMax] - $y1}]
      set top [expr {[$box yMax] - $y0}]
    }
    set edges [list \
      [list [$box xMin] [$box yMin] [expr {$left + $x0}] [$box yMax]] \
      [list [expr {$left + $x1}] [$box yMin] [$box xMax] [$box yMax]] \
      [list [$box xMin] [$box yMin] [$box xMax] $bottom] \
      [list [$box xMin] $top [$box xMax] [$box yMax]]]
    foreach edge $edges {
      lassign $edge ex0 ey0 ex1 ey1
      if {$ex1 <= $ex0 || $ey1 <= $ey0} continue
      odb::dbObstruction_create $block $layer $ex0 $ey0 $ex1 $ey1
      incr closed
    }
  }
}
puts "floorplan: $closed open slice edges blocked below M7"

# end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/lobelia_dpi/pdn.tcl

# pins
# The final revision keeps the base's pins, which the pin placer would move
# with the netlist, so they are copied from the base's global placement,
# and the placement stage leaves them there.
if {[info exists pins_database]} {
  set base [odb::dbDatabase_create]
  odb::read_db $base $pins_database
  set base_block [[$base getChip] getBlock]
  copy_pins $base_block
  puts "floorplan: pins copied from $pins_database"
} else {
  place_top_pins
}

# checks and picture
check_supplies {VDD VSS} floorplan
report_design_area
file mkdir $build_dir/reports
write_layout_image $build_dir/reports/2_floorplan.png
write_stage $build_dir/2_floorplan.odb
