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
