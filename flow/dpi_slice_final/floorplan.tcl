# dpi_slice final revision floorplan

source flow/lib/open.tcl

# netlist and constraints
read_views ss
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_func

# open the base revision's routed slice beside it
if {![file exists $base_database]} { error "floorplan: no base database $base_database" }
set base [odb::dbDatabase_create]
odb::read_db $base $base_database
set base_block [[$base getChip] getBlock]
set base_tech [$base_block getTech]
puts "floorplan: outline, rows, pins, macros and power grid from $base_database"

# outline, rows and tracks of the base
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set base_die [$base_block getDieArea]
set base_core [$base_block getCoreArea]
initialize_floorplan -die_area [box_um $base_die] -core_area [box_um $base_core] -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# drop synthesis buffers and give every tie load its own tie cell
remove_buffers
repair_tie_fanout [lindex $tie_cells 0]/[lindex $tie_cells 1]
repair_tie_fanout [lindex $tie_cells 2]/[lindex $tie_cells 3]

# swap flops for scan flops
swap_scan_flops

# place each macro where the base has it
foreach base_inst [$base_block getInsts] {
  if {![[$base_inst getMaster] isBlock]} continue
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL"} { error "floorplan: no macro [$base_inst getName] in the final netlist" }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts "floorplan: [$inst getName] [$inst getOrient] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place in the base"
  }
}
check_macros

# keep-outs, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# compare the rows, cut at the macros, with the base
proc row_list {block} {
  lmap row [$block getRows] {
    list {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [[$row getSite] getName]
  }
}
if {[row_list $block] ne [row_list $base_block]} {
  error "floorplan: rows differ from the base, [llength [$block getRows]] against [llength [$base_block getRows]]"
}
puts "floorplan: die [box_um [$block getDieArea]], core [box_um [$block getCoreArea]], [llength [$block getRows]] rows as in the base"

# power grid
source flow/lib/pdn.tcl

# Compare the grid with the base, shape by shape.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [[$sbox getTechLayer] getName]
        } elseif {[$sbox getTechVia] ne "NULL"} {
          set layer [[$sbox getTechVia] getName]
        } else {
          set layer [[$sbox getBlockVia] getName]
        }
        lappend shapes [list [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set shapes [grid_shapes $block]
set base_shapes [grid_shapes $base_block]
if {$shapes ne $base_shapes} {
  error "floorplan: power grid differs from the base, [llength $shapes] shapes against [llength $base_shapes]"
}
puts "floorplan: power grid of [llength $shapes] shapes as in the base"

# copy every pin shape of the base
foreach bterm [$block getBTerms] {
  if {[$base_block findBTerm [$bterm getName]] eq "NULL"} { error "floorplan: port [$bterm getName] is not in the base" }
}
set pins 0
foreach base_bterm [$base_block getBTerms] {
  set bterm [$block findBTerm [$base_bterm getName]]
  if {$bterm eq "NULL"} { error "floorplan: base port [$base_bterm getName] is not in the final netlist" }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_bpin getBoxes] {
      odb::dbBox_create $bpin [[$block getTech] findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus [$base_bpin getPlacementStatus]
    incr pins
  }
}
puts "floorplan: $pins pins placed as in the base"

# checks
check_supplies {VDD VSS} floorplan
report_design_area
write_stage $build_dir/2_floorplan.odb
