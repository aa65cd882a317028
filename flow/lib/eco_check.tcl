# Check the nets that an ECO round routed against every wire round them
#
# The round's own session writes its database after the ECO route
# (flow/lib/eco_route.tcl) and runs this in a session of its own, where the
# held wires are ordinary wires again, so that the detailed router's rule
# check judges every rule between the routed nets and their neighbours. The
# die is cut into tiles of 40 um, and the check runs once for each tile
# that a routed net's wires come within 1.5 um of, over the tile and 2 um
# round it. Each run of the check reads the whole design first, which takes
# most of its time, so one run a tile is cheaper than one run a net.
#
# Environment: ECO_CHECK_DB, the database; ECO_CHECK_NETS, the routed nets,
# a name a line; ECO_CHECK_OUT, the report, which lists for each box the
# router's markers in it.

source flow/lib/open.tcl
source flow/lib/hold_wires.tcl

read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set names [split [string trim [read [open $::env(ECO_CHECK_NETS)]]] "\n"]
set tile 40000
set reach 1500
set bloat 2000
set tiles [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco check: no net $name" }
  set boxes [wire_boxes $net]
  if {![llength $boxes]} { error "eco check: net $name has no wire" }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $reach) / $tile}]} {$i <= ($x2 + $reach) / $tile} {incr i} {
      for {set j [expr {($y1 - $reach) / $tile}]} {$j <= ($y2 + $reach) / $tile} {incr j} {
        dict set tiles "$i $j" 1
      }
    }
  }
}
set out [open $::env(ECO_CHECK_OUT) w]
set checked 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key i j
  set x1 [expr {$i * $tile - $bloat}]
  set y1 [expr {$j * $tile - $bloat}]
  set x2 [expr {($i + 1) * $tile + $bloat}]
  set y2 [expr {($j + 1) * $tile + $bloat}]
  set file $::env(ECO_CHECK_OUT).box
  file delete $file
  drt::check_drc_cmd $file $x1 $y1 $x2 $y2 ""
  if {![file exists $file]} { error "eco check: the rule check wrote no report for box $x1 $y1 $x2 $y2" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  puts $out "box $x1 $y1 $x2 $y2"
  puts $out $text
  incr checked
}
close $out
puts "eco check: [llength $names] routed nets, $checked tiles checked"
