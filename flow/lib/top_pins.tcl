# Pin placement around a slice array

# Extents of the spine and of the centre channel, found from the placed
# slices, in microns: {spine_low spine_high channel_low channel_high}.
proc array_extents {master} {
  set block [ord::get_db_block]
  set south {}
  set north {}
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} { lappend south [$box yMax] } else { lappend north [$box yMin] }
    lappend xs [list [$box xMin] [$box xMax]]
  }
  set xs [lsort -integer -index 0 $xs]
  set middle [expr {[llength $xs] / 2}]
  set channel_low [lindex $xs [expr {$middle - 1}] 1]
  set channel_high [lindex $xs $middle 0]
  return [lmap value [list [tcl::mathfunc::max {*}$south] [tcl::mathfunc::min {*}$north] $channel_low $channel_high] {
    ord::dbu_to_microns $value
  }]
}

# Put the clock and reset of each domain at the middle of their edge, and
# every other group of ports on its edge: west and east across the spine,
# north and south across the centre channel.
proc place_top_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set centre [expr {$width / 2}]
  lassign [array_extents dpi_slice] spine_low spine_high channel_low channel_high

  set offset 0.0
  foreach south $::pins_south_centre north $::pins_north_centre {
    place_pin -pin_name $south -layer M5 -location [list [expr {$centre - $offset}] 0] \
      -pin_size {0.024 0.4} -force_to_die_boundary
    place_pin -pin_name $north -layer M5 -location [list [expr {$centre - $offset}] $height] \
      -pin_size {0.024 0.4} -force_to_die_boundary
    set offset [expr {$offset + 1.2}]
  }

  set regions [dict create \
    west [format "left:%.3f-%.3f" $spine_low $spine_high] \
    east [format "right:%.3f-%.3f" $spine_low $spine_high] \
    north [format "top:%.3f-%.3f" $channel_low $channel_high] \
    south [format "bottom:%.3f-%.3f" $channel_low $channel_high]]
  set count 0
  dict for {edge patterns} $::pin_groups {
    set names [expand_pins $patterns]
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
    puts "pins: [llength $names] on the $edge edge, [dict get $regions $edge]"
    incr count [llength $names]
  }
  place_pins -hor_layers $::pin_layers_horizontal -ver_layers $::pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks
  puts "pins: $count pins placed, clocks and resets at x [format %.3f $centre]"
}

# Copy every signal pin shape of another block with the same ports.
proc copy_pins {base_block} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  foreach bterm [$block getBTerms] {
    if {[$base_block findBTerm [$bterm getName]] eq "NULL"} { error "pins: port [$bterm getName] is not in the base" }
  }
  set pins 0
  foreach base_bterm [$base_block getBTerms] {
    set bterm [$block findBTerm [$base_bterm getName]]
    if {$bterm eq "NULL"} { error "pins: base port [$base_bterm getName] is not in this netlist" }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach base_bpin [$base_bterm getBPins] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$base_bpin getBoxes] {
        odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $bpin setPlacementStatus [$base_bpin getPlacementStatus]
      incr pins
    }
  }
  puts "pins: $pins pins placed as in the base"
}
