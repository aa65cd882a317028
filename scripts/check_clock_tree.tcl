# Clock arrivals of one level

proc fail {message} {
  puts "check_clock_tree: FAIL, $message"
  exit 1
}

source flow/lib/open.tcl
set corners $::env(CORNERS)
set database $::env(DATABASE)
if {![file exists $database]} { fail "no database $database" }
set clock core_clk

# Load the level. The top reads the slice's timing views that the back end
# uses (SLICE_TIMING), since the abstract's clock pin carries the load of
# every slice flop.
if {$level eq "lobelia_dpi"} {
  if {![info exists ::env(SLICE_TIMING)]} { fail "no slice views named in SLICE_TIMING" }
  set slice_timing $::env(SLICE_TIMING)
  add_block dpi_slice $slice_timing
  puts "check_clock_tree: slice views from $slice_timing"
  read_top_libs $corners
} else {
  read_libs $corners
}
read_db $database
set block [ord::get_db_block]

# Walk the clock net from the port through buffers, inverters and clock
# gates. Without a buffer between port and sinks there is no tree, and no
# insertion or skew figure would mean anything.
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "$database has no $clock port net" }
set buffers 0
set gates 0
set sinks 0
set nets [list [$port getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master] || [regexp {^ICG} $master]} {
      if {[string match ICG* $master]} { incr gates } else { incr buffers }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    } else {
      incr sinks
    }
  }
}
puts "check_clock_tree: $level $clock tree: $buffers buffers and inverters, $gates clock gates, $sinks sink pins"
if {$buffers == 0} {
  fail "$database has no clock tree: $clock reaches its $sinks sinks with no buffer, so no insertion delay or skew can be measured"
}

# Refuse a slice view written before the slice had its tree. Its clock pin
# shows the load of every slice flop, which slows the top's tree by
# nanoseconds.
if {$level eq "lobelia_dpi"} {
  foreach lib_pin [get_lib_pins -quiet */dpi_slice/$clock] {
    set load [get_property $lib_pin capacitance]
    if {$load > 100.0} {
      fail "the slice view in $slice_timing has $load fF on $clock, so it has no clock tree; name views of the slice's tree in SLICE_TIMING"
    }
  }
}

# read the constraints
# The slice is read without its port drivers, as its views are written,
# because at the top the real driver's delay is already in the arrival at
# the slice clock pin.
set ::clock_tree_built 1
if {$level eq "dpi_slice"} { set ::timing_model_view 1 }
read_constraints $sdc_func
if {$level eq "lobelia_dpi"} { set_top_wire_model } else { set_wire_model }

# extract or estimate parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef [file rootname $::env(ARRIVALS)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  # Clock nets are routed on M4 and above, so the flow estimates them with
  # M5 rather than the kit's clock figure, and so does this check.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock nets as M5"
}
puts "check_clock_tree: parasitics $parasitics"

# Take off the derates of the timing checks, since insertion and skew are
# figures of the tree itself.
unset_timing_derate
set_propagated_clock [all_clocks]

# Collect the clock pins of registers and macros that core_clk reaches. At
# the top a slice's clock pin is a sink of its own kind, which the slice's
# own arrivals extend.
set sink_pins {}
foreach pin [all_registers -clock $clock -clock_pins] { dict set sink_pins [get_full_name $pin] $pin }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock] && [lsearch [get_property $pin clocks] [get_clocks $clock]] >= 0} {
      dict set sink_pins [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sink_pins] == 0} { fail "no sink of $clock found" }

# Fail on a register that no clock reaches, which would otherwise drop out
# of the figures unseen.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins are reached by no clock, [lrange $unclocked 0 4]"
}

proc rise_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no propagated $::clock arrival at [get_full_name $pin] at $corner: [string trim $text]"
  }
  return $late
}

# write the rising arrivals
set handle [open $::env(ARRIVALS) w]
puts $handle "# $level $database, parasitics $parasitics"
foreach corner $corners {
  set origin [rise_arrival [get_ports $clock] $corner]
  puts $handle "$corner port $clock $origin"
  foreach {name pin} $sink_pins {
    set master [get_property [get_cells -of $pin] ref_name]
    set kind [expr {$master eq "dpi_slice" ? "slice" : "sink"}]
    puts $handle "$corner $kind $name [rise_arrival $pin $corner]"
  }
  puts "check_clock_tree: $level $corner: [dict size $sink_pins] sinks read"
}
# Slew at every pin of each clock's tree, as the larger of rise and fall.
# Sinks are the register, gate and macro clock pins that the tree ends on.
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    fail "no slew at [get_full_name $pin] at $corner: [string trim $text]"
  }
  return [expr {max($rise, $fall)}]
}

proc tree_pins {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set pins {}
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return $pins }
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set clock_cell [expr {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]}]
      if {[$iterm isOutputSignal]} {
        if {$clock_cell} { dict set pins $name tree }
        continue
      }
      if {!$clock_cell} {
        dict set pins $name sink
        continue
      }
      dict set pins $name tree
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $pins
}

foreach clock_name {core_clk cfg_clk} {
  set pins [tree_pins $clock_name]
  if {![dict size $pins]} continue
  foreach corner $corners {
    dict for {name kind} $pins {
      puts $handle "$corner slew $clock_name $kind $name [pin_slew [get_pins $name] $corner]"
    }
  }
  puts "check_clock_tree: $level $clock_name: slew read at [dict size $pins] tree pins"
}
close $handle
puts "check_clock_tree: wrote $::env(ARRIVALS)"
