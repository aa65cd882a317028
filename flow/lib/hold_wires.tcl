# Hold routed wires through an ECO route, and bring the new routes back
#
# The detailed router rips up and reroutes the neighbours of the nets that
# an ECO changes, the clock nets too, and a rerouted clock net moves the
# latency of every register below it: in run release_1_0 a shift hold
# round of two buffers lengthened two nets of the top's clock trunk and
# moved a branch by 18 ps. The ECO route therefore runs in a session read
# from DEF (flow/lib/eco_route.tcl), in which every routed net is held: made
# special, with a copy of its shapes as special wires, which the router
# treats as fixed and routes round. Read from .odb, such a session stops
# the router with a crash when it writes pin access back. The round's own
# session then encodes the routes of the nets that it changed from that
# session's DEF, and every other wire stays as it was.

# Copy the shapes of a routed net into a special wire.
proc hold_wire_shapes {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set count 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set xy [odb::dbWirePathShape_point_get $path_shape]
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via [$xy getX] [$xy getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] [$xy getX] [$xy getY] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $count
}

# Hold every routed net of the block. Returns the number held.
proc hold_routed_wires {block} {
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr shapes [hold_wire_shapes $net]
    $net setSpecial
    incr held
  }
  puts "hold wires: $held routed nets held with $shapes shapes"
  return $held
}

# Encode the routes that flow/lib/def_wires.py read from a DEF into the
# nets of this database. Vias that the database lacks are made from their
# DEF definitions.
proc apply_def_wires {block file} {
  set tech [[$block getDataBase] getTech]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set encoder [odb::new_dbWireEncoder]
  set nets 0
  set made_vias 0
  foreach line $lines {
    if {$line eq ""} continue
    set words [split $line]
    switch -- [lindex $words 0] {
      via {
        set name [lindex $words 1]
        if {[$block findVia $name] ne "NULL" && [lindex $words 2] ne "rect"} continue
        if {[$tech findVia $name] ne "NULL"} continue
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block $name]
          incr made_vias
        }
        if {[lindex $words 2] eq "rect"} {
          lassign [lrange $words 3 end] layer x1 y1 x2 y2
          odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        } else {
          array set field {}
          set rest [lrange $words 2 end]
          set field(rule) [lindex $rest 1]
          set field(cut) [lrange $rest 3 4]
          set field(layers) [lrange $rest 6 8]
          set field(spacing) [lrange $rest 10 11]
          set field(enclosure) [lrange $rest 13 16]
          set field(rowcol) [lrange $rest 18 19]
          set params [odb::dbViaParams]
          $params setXCutSize [lindex $field(cut) 0]
          $params setYCutSize [lindex $field(cut) 1]
          $params setXCutSpacing [lindex $field(spacing) 0]
          $params setYCutSpacing [lindex $field(spacing) 1]
          $params setXBottomEnclosure [lindex $field(enclosure) 0]
          $params setYBottomEnclosure [lindex $field(enclosure) 1]
          $params setXTopEnclosure [lindex $field(enclosure) 2]
          $params setYTopEnclosure [lindex $field(enclosure) 3]
          $params setNumCutRows [lindex $field(rowcol) 0]
          $params setNumCutCols [lindex $field(rowcol) 1]
          $params setBottomLayer [$tech findLayer [lindex $field(layers) 0]]
          $params setCutLayer [$tech findLayer [lindex $field(layers) 1]]
          $params setTopLayer [$tech findLayer [lindex $field(layers) 2]]
          set origin [lsearch -exact $rest origin]
          if {$origin >= 0} {
            $params setXOrigin [lindex $rest [expr {$origin + 1}]]
            $params setYOrigin [lindex $rest [expr {$origin + 2}]]
          }
          set offset [lsearch -exact $rest offset]
          if {$offset >= 0} {
            $params setXBottomOffset [lindex $rest [expr {$offset + 1}]]
            $params setYBottomOffset [lindex $rest [expr {$offset + 2}]]
            $params setXTopOffset [lindex $rest [expr {$offset + 3}]]
            $params setYTopOffset [lindex $rest [expr {$offset + 4}]]
          }
          $via setViaGenerateRule [$tech findViaGenerateRule $field(rule)]
          $via setViaParams $params
        }
      }
      net {
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} { error "apply_def_wires: no net [lindex $words 1]" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $encoder begin [odb::dbWire_create $net]
        incr nets
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {[lindex $words 2] eq "-"} {
          $encoder newPath $layer ROUTED
        } else {
          $encoder newPath $layer ROUTED [$block findNonDefaultRule [lindex $words 2]]
        }
      }
      point {
        if {[llength $words] == 4} {
          $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
        } else {
          $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
      }
      via_at {
        set name [lindex $words 1]
        set via [$block findVia $name]
        if {$via ne "NULL"} {
          $encoder addVia $via
        } else {
          set tech_via [$tech findVia $name]
          if {$tech_via eq "NULL"} { error "apply_def_wires: no via $name" }
          $encoder addTechVia $tech_via
        }
      }
      rect { $encoder addRect {*}[lrange $words 1 4] }
      end { $encoder end }
      default { error "apply_def_wires: cannot read '$line'" }
    }
  }
  odb::delete_dbWireEncoder $encoder
  puts "hold wires: routes of $nets nets read from $file, $made_vias vias made"
  return $nets
}

# Move every minimum input delay of the constraints in force by margin ps
# earlier, as written back by write_sdc, so that a repair gives the port
# paths that much more hold margin. Returns the number of delays moved.
proc move_input_min_delays {margin file} {
  write_sdc -no_timestamp $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set moved 0
  foreach line $lines {
    if {![string match "set_input_delay *" $line] || ![string match "* -min *" $line]} continue
    if {![regexp {^set_input_delay (-?[0-9.]+) (.*)$} $line -> value rest]} {
      error "move_input_min_delays: cannot read '$line'"
    }
    eval "set_input_delay [expr {$value - $margin}] $rest"
    incr moved
  }
  if {!$moved} { error "move_input_min_delays: no minimum input delay in $file" }
  return $moved
}

# The boxes of a net's wire shapes, each {x1 y1 x2 y2} in database units.
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set boxes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $boxes
}

# Read the report of flow/lib/eco_check.tcl. Returns the routed nets that
# break a rule, and the nets that they break it with, but for supplies and
# clock nets that the round did not route, which stay as they are. A marker
# within a micron of a box's edge is left out: the check clips the wires at
# the box, and a clipped wire ends there with an end that is not drawn. The
# boxes overlap by 4 um, so each such marker lies well inside another box
# when a routed wire comes near it.
proc routed_net_markers {block report routed_nets} {
  set routed [dict create]
  foreach name $routed_nets { dict set routed $name 1 }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found {}
  set markers 0
  set edge 1000
  foreach part [lrange [split [string map [list "\nbox " "\x01box "] "\n$text"] \x01] 1 end] {
    if {![regexp {^box (-?\d+) (-?\d+) (-?\d+) (-?\d+)} $part -> x1 y1 x2 y2]} {
      error "routed_net_markers: cannot read a box in $report"
    }
    foreach marker [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox = \([^\n]*} $part] {
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker -> mx1 my1 mx2 my2 layer]} {
        error "routed_net_markers: cannot read '$marker' in $report"
      }
      set mx1 [expr {round($mx1 * 1000)}]
      set my1 [expr {round($my1 * 1000)}]
      set mx2 [expr {round($mx2 * 1000)}]
      set my2 [expr {round($my2 * 1000)}]
      if {$mx1 < $x1 + $edge || $my1 < $y1 + $edge || $mx2 > $x2 - $edge || $my2 > $y2 - $edge} continue
      set sources {}
      foreach {- source} [regexp -all -inline {net:(\S+)} $marker] { lappend sources $source }
      set touches 0
      foreach source $sources { if {[dict exists $routed $source]} { set touches 1 } }
      if {!$touches} continue
      incr markers
      foreach source $sources {
        set net [$block findNet $source]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK" && ![dict exists $routed $source]} continue
        lappend found $source
      }
    }
  }
  set found [lsort -unique $found]
  puts "hold wires: $markers rule markers touch [llength $routed_nets] routed nets, [llength $found] nets to route again"
  return $found
}
