# Channels between slices at the top

proc fail {message} {
  puts "check_channels: FAIL, $message"
  exit 1
}

set limit_um 12.0
if {[info exists ::env(CHANNEL_MAX_UM)]} { set limit_um $::env(CHANNEL_MAX_UM) }
set slice_master dpi_slice
if {[info exists ::env(SLICE_MASTER)]} { set slice_master $::env(SLICE_MASTER) }

if {[catch {
  set path $::env(TOP_DB)
  if {![file exists $path]} { fail "no database $path" }
  puts "check_channels: reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDefUnits]

  # collect the slice outlines
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $slices] < 2} { fail "[llength $slices] instances of $slice_master found" }

  # Group slices into rows. A slice joins a row whose vertical span it
  # overlaps, so that a slice shifted up or down still meets its neighbours.
  set rows {}
  foreach slice [lsort -integer -index 2 $slices] {
    lassign $slice name x0 y0 x1 y1
    set placed 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] low high members
      if {$y0 < $high && $y1 > $low} {
        lset rows $index [list [expr {min($low, $y0)}] [expr {max($high, $y1)}] [linsert $members end $slice]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend rows [list $y0 $y1 [list $slice]] }
  }

  # measure every gap between neighbours in a row
  set failed 0
  set widest 0.0
  set row_number 0
  foreach row $rows {
    lassign $row low high members
    set members [lsort -integer -index 1 $members]
    puts [format "check_channels: row %d (y %.2f to %.2f um): %s" $row_number \
      [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [join [lmap m $members { lindex $m 0 }] " "]]
    if {[llength $members] < 2} {
      puts "check_channels: row $row_number holds a single slice"
      set failed 1
    }
    for {set index 1} {$index < [llength $members]} {incr index} {
      set west [lindex $members [expr {$index - 1}]]
      set east [lindex $members $index]
      set gap [expr {double([lindex $east 1] - [lindex $west 3]) / $dbu}]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0} {
        set verdict "overlap"
        set failed 1
      } elseif {$gap > $limit_um} {
        set verdict "over $limit_um um"
        set failed 1
      } else {
        set verdict "within $limit_um um"
      }
      puts [format "check_channels:   %s to %s: %.3f um (%s)" [lindex $west 0] [lindex $east 0] $gap $verdict]
    }
    incr row_number
  }
  puts [format "check_channels: %d slices in %d rows, widest channel %.3f um" [llength $slices] [llength $rows] $widest]
  if {$failed} { fail "a channel between slices is out of bounds" }
  puts "check_channels: PASS"
} message]} {
  fail $message
}
