# Floorplan and scan targets of a placed level

source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $::env(DATABASE)
puts "check_floorplan: $level, $::env(DATABASE)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  puts [format "check_floorplan: %s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc microns {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Turn one bank over when asked, to show that the check catches it.
if {[info exists ::env(FLIP_MACRO)]} {
  set flipped [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]
  set box [$flipped getBBox]
  $flipped setPlacementStatus PLACED
  $flipped setOrient [expr {[$flipped getOrient] eq "R0" ? "MY" : "R0"}]
  $flipped setLocation [$box xMin] [$box yMin]
  $flipped setPlacementStatus FIRM
  puts "check_floorplan: turned [$flipped getName] to [$flipped getOrient] for the test"
}

# utilization, cells and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core, band %s to %s%%" $utilization $low $high]

# macro keep-outs, once the cells are legal
set legal [expr {![info exists ::env(UNLEGALIZED)]}]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      lappend intruders "[$cell getName] by [$macro getName]"
    }
  }
}
if {$legal} {
  result keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside the $macro_halo_x by $macro_halo_y um keep-outs [lrange $intruders 0 2]"
} else {
  puts "check_floorplan: note keep-outs      not judged before legalization ([llength $intruders] cells in them now)"
}

# pins: signals and clock on the pin edge and layer, supplies on theirs
set wrong {}
set signal_pins 0
set clock_x ""
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set layer_name [expr {$supply ? $supply_pin_layer : $pin_layer}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $layer_name} { lappend wrong "[$bterm getName] on $layer" }
      if {!$supply && [$box yMax] != [$die yMax]} { lappend wrong "[$bterm getName] off the $pin_edge edge" }
      if {[$bterm getName] eq $clock_port} { set clock_x [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  if {!$supply} { incr signal_pins }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_ok [expr {$clock_x ne "" && abs($clock_x - $middle) <= $dbu / 2}]
result pins [expr {[llength $wrong] == 0 && $clock_ok}] \
  "$signal_pins signal pins on the $pin_edge edge on $pin_layer, $clock_port at x [microns [expr {$clock_x eq "" ? 0 : $clock_x}]] \
of [microns $middle], [llength $wrong] misplaced [lrange $wrong 0 2]"

# macro orientation and the meeting of each cluster's clock and address pins
set faults {}
set engines {}
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  if {$master eq $window_master} {
    if {[$macro getOrient] ne $window_orient} { lappend faults "$name is [$macro getOrient], not $window_orient" }
    continue
  }
  if {![regexp $bank_pattern $name -> engine bank]} { lappend faults "$name is not a known bank"; continue }
  set expected [lindex [dict get $bank_corners $bank] 2]
  if {[$macro getOrient] ne $expected} { lappend faults "$name is [$macro getOrient], not $expected" }
  set pin [[$macro findITerm clk] getBBox]
  dict lappend engines $engine [list [$macro getBBox] [$pin yMin]]
}
dict for {engine entries} $engines {
  set ys [lmap entry $entries { lindex $entry 1 }]
  set spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] != 4} { lappend faults "engine $engine has [llength $entries] banks" }
  if {$spread > 10 * $dbu} { lappend faults "engine $engine clock pins spread over [microns $spread] um" }
}
result macros [expr {[llength $faults] == 0}] \
  "[llength $macros] macros, banks [join [lmap {bank spec} $bank_corners {lindex $spec 2}] /], window $window_orient [lrange $faults 0 2]"

# reserve for the final revision
set reserve_faults {}
set reserve_text {}
foreach blockage [$block getBlockages] {
  set region [$blockage getBBox]
  set taken 0.0
  foreach cell $cells {
    if {![$cell isPlaced] || [string match TAPCELL* [[$cell getMaster] getName]]} continue
    set box [$cell getBBox]
    set dx [expr {min([$box xMax], [$region xMax]) - max([$box xMin], [$region xMin])}]
    set dy [expr {min([$box yMax], [$region yMax]) - max([$box yMin], [$region yMin])}]
    if {$dx > 0 && $dy > 0} { set taken [expr {$taken + double($dx) * $dy}] }
  }
  set fill [expr {$taken / (double([$region getDX]) * [$region getDY])}]
  lappend reserve_text [format "%.0f%%" [expr {100 * $fill}]]
  if {$fill > $reserve_density + 0.1} { lappend reserve_faults [format "%.0f%% used" [expr {100 * $fill}]] }
}
result reserve [expr {[llength [$block getBlockages]] == 2 && [llength $reserve_faults] == 0}] \
  "[llength [$block getBlockages]] regions used [join $reserve_text {, }] against [expr {round($reserve_density * 100)}]%"

# scan chains, traced from each scan input through buffers
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set term [$cell findITerm $input]
    if {$term eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}

set scan_total 0
foreach inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total } }
set chain_faults {}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm [format $scan_in_pattern $chain]]
  set out_name [format $scan_out_pattern $chain]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "chain $chain has no scan input"; continue }
  set loads [scan_loads [$port getNet]]
  set length 0
  set last ""
  set ended 0
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set last [lindex $loads 0 1]
    incr length
    set source [clock_source $last]
    if {$source ne $clock_port} { lappend chain_faults "[$last getName] in chain $chain is clocked from '$source'" }
    if {$length > $scan_total} { lappend chain_faults "chain $chain loops"; break }
    set loads [scan_loads [[$last findITerm QN] getNet]]
    set loads [lsearch -all -inline -index 0 $loads flop]
    if {[llength $loads] == 0} {
      set ports [lsearch -all -inline -index 0 [scan_loads [[$last findITerm QN] getNet]] port]
      set ended [expr {[lsearch -exact -index 1 $ports $out_name] >= 0}]
    }
  }
  if {!$ended} { lappend chain_faults "chain $chain does not reach $out_name" }
  foreach pattern $scan_no_chain_end {
    if {$last ne "" && [string match $pattern [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != $scan_total} { lappend chain_faults "$chained of $scan_total scan flops on chains" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > $scan_chain_max_length} {
  lappend chain_faults "a chain is longer than $scan_chain_max_length"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_faults "chains differ by more than one flop"
}
result scan [expr {[llength $chain_faults] == 0}] \
  "$scan_chains chains of [join $lengths { and }] flops on $clock_port [lrange $chain_faults 0 2]"

# routing layers: the setting, the database and the specification's limit
set limits_file signoff/$level.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} { set limit_layer "" }
set top_level [$block getMaxRoutingLayer]
set top_name [expr {$top_level > 0 ? [[[$block getTech] findRoutingLayer $top_level] getName] : "none"}]
result layers [expr {$limit_layer ne "" && $max_routing_layer eq $limit_layer && $top_name eq $limit_layer}] \
  "flow $max_routing_layer, database $top_name, specification $limit_layer"

if {$failures} {
  puts "check_floorplan: FAIL, $failures of the checks"
  exit 1
}
puts "check_floorplan: PASS"
