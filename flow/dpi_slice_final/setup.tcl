# dpi_slice final revision settings

source flow/dpi_slice/setup.tcl

# base floorplan
# The outline, rows, pins and power grid are read from the base
# revision's routed slice, which BASE_DATABASE may name.
set base_database build/dpi_slice/6_final.odb
if {[info exists ::env(BASE_DATABASE)]} { set base_database $::env(BASE_DATABASE) }

# The room held for the depth checks at the north end of each logic
# column is released for them.
set reserve_pct 0

# The byte loop is held to the base revision's. Each setup repair bounds
# every loop path by the worst loop path of the base's routed slice, as
# its final stage reports it, less a margin for the change from estimated
# to extracted wires.
set loop_budget_report [file dirname $base_database]/reports/6_loop.rpt
set loop_budget_margin 10
