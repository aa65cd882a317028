# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set level lobelia_dpi
if {[info exists ::env(FLAT_LEVEL)]} { set level $::env(FLAT_LEVEL) }
file mkdir $out_dir
fconfigure stdout -buffering line

proc fail {message} {
  puts "flat_timing: $::level $::mode $::corner FAIL, $message"
  exit 1
}

proc note {message} {
  puts "flat_timing: $::level $::mode $::corner $message"
}

source flow/lib/kit.tcl
if {[catch { set tag [kit_corner_tag $corner] }]} { fail "unknown corner $corner" }
set role [dict get {ss slow tt typical ff fast} $corner]
set slice_copies {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# check the inputs
proc input_file {kind variable} {
  set name [string map [list "{corner}" $::tag] $::env($variable)]
  if {![file isfile $name]} { fail "no $kind $name ($variable)" }
  return $name
}

set slice_netlist [input_file "slice netlist" FLAT_SLICE_NETLIST]
set slice_spef [input_file "slice SPEF" FLAT_SLICE_SPEF]
if {$level eq "lobelia_dpi"} {
  set top_netlist [input_file "top netlist" FLAT_TOP_NETLIST]
  set top_spef [input_file "top SPEF" FLAT_TOP_SPEF]
}
set sdc constraints/$level.$mode.sdc
if {![file isfile $sdc]} { fail "no constraints $sdc" }
# A speed grade names its period file, which is read ahead of the
# functional constraints.
set sdc_files [list $sdc]
if {$mode eq "func" && [info exists ::env(FLAT_PERIOD_SDC)] && $::env(FLAT_PERIOD_SDC) ne ""} {
  if {![file isfile $::env(FLAT_PERIOD_SDC)]} { fail "no period file $::env(FLAT_PERIOD_SDC)" }
  set sdc_files [list $::env(FLAT_PERIOD_SDC) $sdc]
}

# Take the cell flavours of both levels, and the SRAMs from the slice's
# settings. The top's settings name the slice as a macro, which is not
# read here because the slice comes from its own netlist.
source flow/lobelia_dpi/setup.tcl
set flavours $vt_list
source flow/dpi_slice/setup.tcl
set flavours [lsort -unique [concat $flavours $vt_list]]
set sram_masters $macro_masters

# Unpack the kit's Liberty into run-time copies. The integrated clock gates
# lose the condition on their clock arcs, because OpenSTA passes no rising
# edge through a gate whose ENA or SE is held at 1 (SE in scan shift), and
# the registers behind it would be left untimed.
set lib_dir $::env(FLAT_LIB_DIR)
file mkdir $lib_dir
proc unpacked {source} {
  set target $::lib_dir/[file tail [file rootname $source]]
  if {[file extension $source] ne ".gz"} { set target $::lib_dir/[file tail $source] }
  if {[file exists $target]} { return $target }
  set handle [open $source r]
  if {[file extension $source] eq ".gz"} { zlib push gunzip $handle }
  set text [read $handle]
  close $handle
  if {[string match *_SEQ_* [file tail $source]]} {
    set text [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text ""]
  }
  set partial $target.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $target
  return $target
}

# read the cell and SRAM views
suppress_msg 1212
set cell_libs [lmap source [kit_cell_libs $corner $flavours] { unpacked $source }]
foreach lib $cell_libs { read_liberty $lib }
foreach master $sram_masters { read_liberty [kit_macro_lib $master] }
note "read [llength $cell_libs] $tag cell libraries of [join $flavours {, }] and the typical SRAM views"

# read and link the netlists
if {$level eq "lobelia_dpi"} { read_verilog $top_netlist }
read_verilog $slice_netlist
if {[catch { link_design $level } message]} { fail "link: $message" }

# Every copy must be the slice netlist itself. A copy that names another
# module links as an empty black box and would drop out of the timing.
if {$level eq "lobelia_dpi"} {
  foreach copy $slice_copies {
    set instance [get_cells -quiet $copy]
    if {$instance eq ""} { fail "$copy is missing from $top_netlist" }
    set master [get_property $instance ref_name]
    if {$master ne "dpi_slice" || ![get_property $instance is_hierarchical]} {
      fail "$copy is not linked to the slice netlist: its module $master has no netlist"
    }
  }
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unbound {}
foreach cell $leaf_cells {
  if {[get_property $cell liberty_cell] eq ""} { lappend unbound [get_full_name $cell] }
}
if {[llength $unbound]} {
  fail "[llength $unbound] cells have no Liberty view, such as [lrange $unbound 0 4]"
}
note "linked $level, [llength $leaf_cells] cells"

# Read the top's SPEF, then the slice's once for each copy, in this order.
# A copy's SPEF joins its port nets to the top nets already read, and a top
# SPEF read after it would cut them off again at the slice pins. The path
# divider follows each file's header.
proc read_spef_file {spef args} {
  set handle [open $spef r]
  set header [read $handle 4096]
  close $handle
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  if {[catch { read_spef {*}$args $spef } message]} { fail "read_spef $spef: $message" }
  sta::set_path_divider /
}

proc read_parasitics {} {
  if {$::level eq "lobelia_dpi"} {
    read_spef_file $::top_spef
    foreach copy $::slice_copies { read_spef_file $::slice_spef -path $copy }
  } else {
    read_spef_file $::slice_spef
  }
}

read_parasitics
if {$level eq "lobelia_dpi"} {
  note "parasitics read from $top_spef and, for each copy, $slice_spef"
} else {
  note "parasitics read from $slice_spef"
}

# Read the constraints as sign-off does: with the mode's variables set, the
# clock tree taken as built, and clocks propagated. Note that the port
# budgets then count from the mean arrival over every register, slice flops
# included, where the top's own sign-off counts only the top's registers.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $tag
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
foreach file $sdc_files {
  if {[catch { read_sdc $file } message]} { fail "$file: $message" }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's constraints leave the SRAM derates to the slice's own, so they
# are set here as the slice sets them. The SRAMs have a typical view only.
if {$level eq "lobelia_dpi"} {
  set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
}

# Read the parasitics again. The constraints asked for clock arrivals before
# their set_load, and the reduced net models kept from then miss that load.
read_parasitics
note "constraints read from [join $sdc_files {, }]"

# every driver of a load is annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# unconstrained endpoints and other constraint faults
set setup_report $out_dir/check_setup.rpt
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set handle [open $setup_report w]
puts $handle $setup_text
close $handle
set setup_warnings [regexp -all -line {^Warning} $setup_text]

# An endpoint that check_setup lists but a setup path reaches is an
# asynchronous input or scan input held by set_max_delay, with its hold
# check dropped on purpose. Only an endpoint without any check counts.
set listed {}
foreach {match block} [regexp -all -inline {There (?:is|are) \d+ unconstrained endpoints?\.\n((?:  \S+\n?)*)} $setup_text] {
  set listed [lsort -unique [concat $listed [string trim $block]]]
}
set bounded 0
set unconstrained {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set ends [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1]
  if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
note "check_setup: [llength $unconstrained] unconstrained endpoints, $bounded more with a setup bound only, $setup_warnings warnings, in $setup_report"

# Scope of a path, from the slice copies of its start and end. A path
# between the two clocks is the register crossing wherever it lies.
proc copy_of {pin} {
  if {[regexp {^(u_slice_\d+)/} [get_full_name $pin] -> copy]} { return $copy }
  return ""
}

proc scope_of {end} {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {$launch ni {"" NULL} && $capture ni {"" NULL} && [get_name $launch] ne [get_name $capture]} { return crossing }
  if {$::level eq "dpi_slice"} { return slice }
  set from [copy_of [get_property $end startpoint]]
  set to [copy_of [get_property $end endpoint]]
  if {$from ne "" && $from eq $to} { return "inside slice" }
  if {$from ne "" && $to ne ""} { return "slice to slice" }
  if {$from ne ""} { return "slice to top" }
  if {$to ne ""} { return "top to slice" }
  return top
}

# Add one slack to a row of figures {endpoints violations wns tns}.
proc tally {row slack} {
  lassign $row count violations worst total
  incr count
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  if {$slack < 0} {
    incr violations
    set total [expr {$total + $slack}]
  }
  return [list $count $violations $worst $total]
}

# Worst path to every endpoint, by path group and by scope. A hold row
# holds removal and clock gating hold too, and a setup row their late
# counterparts. Path ends live only until the next search, so the worst
# path of each scope is written out as soon as it is found.
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks options full 0
proc path_text {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  return [sta::redirect_string_end]
}

set rows {}
set worst_paths {}
foreach {check side} {setup max hold min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set group_row {0 0 {} 0.0}
    set group_worst {}
    foreach end $ends {
      set slack [get_property $end slack]
      set group_row [tally $group_row $slack]
      set key [list $check [scope_of $end]]
      if {![dict exists $rows $key]} { dict set rows $key {0 0 {} 0.0} }
      dict set rows $key [tally [dict get $rows $key] $slack]
      if {![dict exists $group_worst $key] || $slack < [lindex [dict get $group_worst $key] 0]} {
        dict set group_worst $key [list $slack $end]
      }
    }
    dict set rows [list $check "group $group"] $group_row
    dict for {key value} $group_worst {
      lassign $value slack end
      if {![dict exists $worst_paths $key] || $slack < [lindex [dict get $worst_paths $key] 0]} {
        dict set worst_paths $key [list $slack $group [path_text $end]]
      }
    }
  }
}

# write the worst path of each scope
set path_report $out_dir/worst_paths.rpt
set handle [open $path_report w]
dict for {key value} $worst_paths {
  lassign $value slack group text
  puts $handle "Worst [lindex $key 0] path, [lindex $key 1], in path group $group\n$text"
}
close $handle

# print and write the session's rows
set summary $out_dir/summary.tsv
set handle [open $summary w]
puts $handle [join {mode corner check scope endpoints violations wns_ps tns_ps} \t]
set failures {}
dict for {key row} $rows {
  lassign $key check scope
  lassign $row count violations worst total
  puts $handle [join [list $mode $tag $check $scope $count $violations [format %.1f $worst] [format %.1f $total]] \t]
  note [format "%-5s %-22s %6d endpoints, %5d violations, wns %8.1f ps, tns %10.1f ps" \
    $check $scope $count $violations $worst $total]
  if {$violations && ![string match "group *" $scope]} {
    lappend failures [format "%s %s wns %.1f ps tns %.1f ps (%d endpoints)" $check $scope $worst $total $violations]
  }
}
puts $handle [join [list $mode $tag constraints "unconstrained endpoints" [llength $unconstrained] [llength $unconstrained] {} {}] \t]
close $handle
note "summary in $summary, worst paths in $path_report"

# Hold slack of every path that starts and ends inside one slice copy, for
# the margin that the slice's own run must keep.
set inside_report $out_dir/hold_inside_slice.tsv
set handle [open $inside_report w]
puts $handle [join {copy endpoint slack_ps} \t]
set copies [expr {$level eq "lobelia_dpi" ? $slice_copies : [list ""]}]
set inside_slack {}
foreach copy $copies {
  set cells [expr {$copy eq "" ? [get_cells *] : [get_cells $copy/*]}]
  set ends [find_timing_paths -from $cells -to $cells -path_delay min \
    -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {$copy ne ""} { set name [string range $name [string length $copy/] end] }
    set slack [get_property $end slack]
    puts $handle [join [list [expr {$copy eq "" ? $level : $copy}] $name [format %.2f $slack]] \t]
    if {![dict exists $inside_slack $name] || $slack < [dict get $inside_slack $name]} {
      dict set inside_slack $name $slack
    }
  }
}
close $handle

# Compare with the slice's own run of the same mode and corner, where one
# exists. The margin is the largest fall of an endpoint's hold slack from
# that run to the flat one.
if {$level eq "lobelia_dpi" && [info exists ::env(FLAT_REFERENCE)] && [file exists $::env(FLAT_REFERENCE)]} {
  set handle [open $::env(FLAT_REFERENCE) r]
  gets $handle
  set reference {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] copy name slack
    dict set reference $name $slack
  }
  close $handle
  set largest ""
  set largest_name ""
  set smallest ""
  set matched 0
  dict for {name slack} $inside_slack {
    if {![dict exists $reference $name]} continue
    incr matched
    set fall [expr {[dict get $reference $name] - $slack}]
    if {$largest eq "" || $fall > $largest} {
      set largest $fall
      set largest_name $name
    }
    if {$smallest eq "" || $fall < $smallest} { set smallest $fall }
  }
  if {!$matched} { fail "no endpoint inside the slices matches one in $::env(FLAT_REFERENCE)" }
  set flat_worst [tcl::mathfunc::min {*}[dict values $inside_slack]]
  set alone_worst [tcl::mathfunc::min {*}[dict values $reference]]
  set handle [open $out_dir/hold_margin.tsv w]
  puts $handle [join {mode corner endpoints slice_wns_ps flat_wns_ps smallest_fall_ps largest_fall_ps endpoint} \t]
  puts $handle [join [list $mode $tag $matched [format %.1f $alone_worst] [format %.1f $flat_worst] \
    [format %.1f $smallest] [format %.1f $largest] $largest_name] \t]
  close $handle
  note [format "hold inside slices: slice run wns %.1f ps, flat wns %.1f ps, fall %.1f to %.1f ps, largest at %s (%d endpoints)" \
    $alone_worst $flat_worst $smallest $largest $largest_name $matched]
}

# Clock insertion and skew as the tree gives them, with the derates taken
# off. Clock gates are left out, since they are no sinks of the tree.
report_clock_skew -setup -digits 1 > $out_dir/clock.rpt
report_clock_skew -hold -digits 1 >> $out_dir/clock.rpt
report_clock_latency -digits 1 >> $out_dir/clock.rpt
unset_timing_derate
set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  lappend sinks $pin
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell ref_name] ni $sram_masters} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} { lappend sinks $pin }
  }
}
set port_arrival {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_arrival [get_name $clock] [get_property $source arrival_max_rise]
  }
}
# A hierarchical pin has no arrival of its own, so a copy's insertion counts
# from the first cell that its clock pin drives.
set copy_origin {}
if {$level eq "lobelia_dpi"} {
  foreach copy $slice_copies {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/core_clk] -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { fail "no clock arrival at the cells behind $copy/core_clk" }
    dict set copy_origin $copy [tcl::mathfunc::min {*}$arrivals]
  }
}

set groups {}
set unreached {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set copy [copy_of $pin]
  if {$copy ne ""} {
    dict lappend groups "$clock $copy" [expr {$arrival - [dict get $copy_origin $copy]}]
  } elseif {$level eq "lobelia_dpi"} {
    dict lappend groups "$clock top" [expr {$arrival - [dict get $port_arrival $clock]}]
  }
  dict lappend groups "$clock $level" [expr {$arrival - [dict get $port_arrival $clock]}]
}
if {[llength $unreached]} {
  note "clock: [llength $unreached] sink pins have no rising clock arrival, such as [lrange $unreached 0 2]"
}
set handle [open $out_dir/clock.tsv w]
puts $handle [join {mode corner clock sinks sink_count insertion_min_ps insertion_mean_ps insertion_max_ps spread_ps} \t]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $handle [join [list $mode $tag {*}$key [llength $values] [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %.1f [expr {$high - $low}]]] \t]
}
close $handle
note "clock insertion and spread in $out_dir/clock.tsv"

# The slice's own run only gives the reference for the hold margin.
if {$level ne "lobelia_dpi"} {
  note "reference for the hold margin in $inside_report"
  exit 0
}

# verdict
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}
if {[llength $failures]} {
  fail [join $failures {; }]
}
note "PASS, setup and hold met at every endpoint"
