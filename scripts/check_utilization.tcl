# Flat utilization of the block

proc fail {message} {
  puts "check_utilization: FAIL, $message"
  exit 1
}

# The target is 50% with the base netlist. A band of 5 points either side
# allows for the clock tree, hold and repair buffers of a finished layout
# and for the final revision's added logic (51 to 54% by the estimate). A
# figure outside it means the outline no longer fits the netlist.
set band {45 55}
if {[info exists ::env(UTILIZATION_BAND)]} { set band $::env(UTILIZATION_BAND) }
lassign $band low high

# Sum the area of a level's instances. Taps count, as they do in signoff's
# figure, and fill and decap (CORE SPACER) do not. Instances of the
# hardened slice are counted apart, so that its contents can take their place.
proc level_area {path {hardened {}}} {
  if {![file exists $path]} { fail "no database $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDefUnits]
  set cells 0.0
  set macros 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {[$master getName] eq $hardened} {
      dict lappend blocks [$master getName] $area
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list [$block getName] $cells $macros $blocks $core_area]
}

if {[catch {
  puts "check_utilization: reading $::env(SLICE_DB)"
  lassign [level_area $::env(SLICE_DB)] slice_name slice_cells slice_macros
  puts "check_utilization: reading $::env(TOP_DB)"
  lassign [level_area $::env(TOP_DB) $slice_name] top_name top_cells top_macros top_blocks core_area

  # Count each slice copy by its own cells and macros, never by its outline.
  if {![dict exists $top_blocks $slice_name]} { fail "$::env(TOP_DB) places no $slice_name" }
  set copies [llength [dict get $top_blocks $slice_name]]
  set cells [expr {$top_cells + $copies * $slice_cells}]
  set macros [expr {$top_macros + $copies * $slice_macros}]
  set total [expr {$cells + $macros}]
  set pct [expr {100.0 * $total / $core_area}]

  puts [format "check_utilization: %-12s cells %10.1f um2, macros %10.1f um2" $slice_name $slice_cells $slice_macros]
  puts [format "check_utilization: %-12s cells %10.1f um2, macros %10.1f um2" $top_name $top_cells $top_macros]
  puts [format "check_utilization: flat (%d slices) cells %.1f um2 + macros %.1f um2 = %.1f um2" $copies $cells $macros $total]
  puts [format "check_utilization: top core %.1f um2, flat utilization %.2f%% (band %g to %g%%)" $core_area $pct $low $high]
  if {$pct < $low || $pct > $high} {
    fail [format "flat utilization %.2f%% outside %g to %g%%" $pct $low $high]
  }
  puts "check_utilization: PASS"
} message]} {
  fail $message
}
