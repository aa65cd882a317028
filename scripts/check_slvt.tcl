# SLVT share of standard cells

proc fail {message} {
  puts "check_slvt: FAIL, $message"
  exit 1
}

set limit_pct 28
if {[info exists ::env(SLVT_MAX_PCT)]} { set limit_pct $::env(SLVT_MAX_PCT) }

# Count standard cells by master. Fill and decap (CORE SPACER), taps (CORE
# WELLTAP), macros and hardened blocks are left out. Logic, flops, buffers,
# clock cells and tie cells count.
proc count_cells {path} {
  if {![file exists $path]} { fail "no database $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt $blocks [$block getName]]
}

proc share {slvt cells} {
  if {$cells == 0} { fail "no standard cells counted" }
  return [expr {100.0 * $slvt / $cells}]
}

if {[catch {
  # count each level
  set slice_path $::env(SLICE_DB)
  set top_path $::env(TOP_DB)
  puts "check_slvt: counting cells of $slice_path"
  lassign [count_cells $slice_path] slice_cells slice_slvt slice_blocks slice_name
  puts "check_slvt: counting cells of $top_path"
  lassign [count_cells $top_path] top_cells top_slvt top_blocks top_name
  if {![dict exists $top_blocks $slice_name]} {
    fail "$top_path places no $slice_name"
  }
  set copies [dict get $top_blocks $slice_name]

  # add up the flat block, each slice copy counted
  set flat_cells [expr {$copies * $slice_cells + $top_cells}]
  set flat_slvt [expr {$copies * $slice_slvt + $top_slvt}]

  set failed 0
  foreach {name cells slvt} [list \
      $slice_name $slice_cells $slice_slvt \
      $top_name $top_cells $top_slvt \
      "flat ($copies x $slice_name + $top_name)" $flat_cells $flat_slvt] {
    set pct [share $slvt $cells]
    set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
    puts [format "check_slvt: %-40s %7d cells %6d SLVT %6.2f%% (%s %g%%)" $name $cells $slvt $pct $verdict $limit_pct]
    if {$pct > $limit_pct} { set failed 1 }
  }
  if {$failed} { fail "SLVT share over $limit_pct% of cells" }
  puts "check_slvt: PASS"
} message]} {
  fail $message
}
