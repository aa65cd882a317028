# Route the nets that an ECO round changed, in a session of its own
#
# The session reads the design from DEF, holds every routed net as a
# special net with a copy of its shapes (flow/lib/hold_wires.tcl), and
# routes only the nets that the round unrouted or made. The round's own
# session reads their routes back from the DEF that this one writes.
#
# Environment: ECO_DEF_IN, the design after the round's edits; ECO_NETS,
# the nets to route, a name a line; ECO_DEF_OUT and ECO_DRC, what it
# writes.

source flow/lib/open.tcl
source flow/lib/hold_wires.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vt_list] { read_lef $lef }
foreach master $macro_masters { read_lef [kit_macro_lef $master] }
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

set to_route [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
set held [hold_routed_wires $block]
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} { error "eco route: net $name is missing or held" }
}
puts "eco route: [llength $to_route] nets to route, $held held"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 12 -verbose 1
write_def $::env(ECO_DEF_OUT)
puts "eco route: wrote $::env(ECO_DEF_OUT)"
