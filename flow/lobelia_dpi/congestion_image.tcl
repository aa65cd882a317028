# Congestion picture of the spine

# show cells, slices and the routing congestion map only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# frame the spine with a slice row above and below
set block [ord::get_db_block]
lassign [array_extents dpi_slice] spine_low spine_high
set die [$block getDieArea]
set margin 40
gui::zoom_to 0 [expr {$spine_low - $margin}] [ord::dbu_to_microns [$die xMax]] [expr {$spine_high + $margin}]
save_image -area [list 0 [expr {$spine_low - $margin}] [ord::dbu_to_microns [$die xMax]] [expr {$spine_high + $margin}]] \
  -resolution 0.8 $::report_dir/3_congestion.png
puts "image: wrote $::report_dir/3_congestion.png"
