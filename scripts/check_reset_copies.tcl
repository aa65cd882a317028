# Parallel copies of the core reset synchronizer's last stage
#
# In the 1.0 GHz speed grade the first stage of the core reset synchronizer
# feeds the last stage and three parallel copies of it, and each copy gates
# one core output after its output flop (Speed grade findings, S4, in the
# design review). sign-off's crossings check accepts a synchronizer only if
# every stage but the last feeds the next flop and nothing else, so it cannot
# classify this first stage. This check covers that part on the database's
# netlist (Reset copies in the speed grade's netlist, in the verification
# plan):
#
#   1. Through buffers and inverters only, core_rst_n reaches the D pin of
#      exactly one flop, the first stage. Any other load is a gate that also
#      reads scan_mode (the test bypass).
#   2. The first stage, through buffers and inverters only, reaches D pins of
#      flops and nothing else: the last stage and the copies, each clocked
#      from core_clk on the same edge as the first stage and taking the
#      first stage at the same polarity.
#   3. Each of win_ready, meta_valid and match_valid takes its reset term
#      from exactly one of these flops, the last stage or a copy (Speed grade
#      findings, S4, in the design review). Through combinational cells, a
#      copy reaches no flop's D pin and exactly one of these ports. The last
#      stage may gate one port itself, as when synthesis merges a copy into
#      it, since it holds the same level. D pins that read a port's
#      gated value (the output of the gate that drives the port through
#      buffers), as the counters' sent terms do, are reported and not
#      counted as loads of a copy. Each copy's Manhattan distance to its port
#      is printed and not judged.
#   4. Exactly one of the flops, the last stage, reaches the D pins of the
#      registers that the core reset clears.
#
# Buffers and inverters are the cells with one input and one output; other
# cells without a clock pin are combinational gates, and cells with a clock
# pin are flops. Objects are found from the ports, never by instance name.
#
# Scan pins of the scan flops are treated apart from D. An SI load is the
# scan chain: the flop samples SI only while scan_en is high (shift), never in
# functional operation, so an SI load is reported and neither counted as a
# stage nor failed. The chain's shift path is the scan shift check's. An SE
# load of a reset net would decide which input a flop samples, so it fails.
# The SE pin of each synchronizer flop must come from the port scan_en
# without inversion, so that with scan_en low every stage samples its D.
#
# The check proves the netlist structure only. It does not judge
# metastability, clock or reset timing, or the function of the gates.

proc fail {message} {
  puts "check_reset_copies: FAIL, $message"
  exit 1
}

proc say {message} {
  puts "check_reset_copies: $message"
}

# A finding that fails the check. The check goes on, so that every finding
# is printed.
set problems {}
proc problem {message} {
  puts "check_reset_copies:   $message (FAIL)"
  lappend ::problems $message
}

set reset_port core_rst_n
set clock_port core_clk
set mode_port scan_mode
set enable_port scan_en
set gated_ports {win_ready meta_valid match_valid}
set copies_expected [llength $gated_ports]

# Kind of a master: buffer, inverter, gate, flop, tie or block. A master that
# fits none of them fails the check.
set kinds [dict create]
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} { return [dict get $::kinds $name] }
  set inputs 0
  set outputs 0
  set other 0
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {
        incr inputs
        if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
      }
      OUTPUT { incr outputs }
      default { incr other }
    }
  }
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    set kind block
  } elseif {$clocked || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
    if {!$clocked} { fail "sequential master $name has no clock pin" }
    set kind flop
  } elseif {$inputs == 1 && $outputs == 1 && $other == 0} {
    if {[regexp {^(INV|CKINV)} $name]} {
      set kind inverter
    } elseif {[regexp {^(BUF|CKBUF|HB)} $name]} {
      set kind buffer
    } else {
      fail "single-input master $name is neither a known buffer nor a known inverter"
    }
  } elseif {$inputs >= 2 && $outputs >= 1 && $other == 0} {
    set kind gate
  } elseif {$inputs == 0 && $outputs >= 1 && $other == 0} {
    set kind tie
  } else {
    fail "master $name ($inputs inputs, $outputs outputs, $other other pins) is not parsed"
  }
  dict set ::kinds $name $kind
  return $kind
}

proc inst_kind {inst} { return [master_kind [$inst getMaster]] }

# Name of an instance or net as the netlist writes it, without the escapes
# that the database keeps before brackets
proc name_of {object} { return [string map {\\ {}} [$object getName]] }
proc pin_name {iterm} { return [[$iterm getMTerm] getName] }
proc pin_text {iterm} {
  set inst [$iterm getInst]
  return "[name_of $inst]/[pin_name $iterm] ([[$inst getMaster] getName])"
}

# Role of a flop pin: data, scan_in, scan_enable, clock or other
proc flop_pin_role {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} { return clock }
  switch [$mterm getName] {
    D { return data }
    SI { return scan_in }
    SE { return scan_enable }
    default { return other }
  }
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc count_text {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc via_text {buffers inverters} {
  if {$buffers == 0 && $inverters == 0} { return "directly" }
  return "through [count_text $buffers buffer] and [count_text $inverters inverter]"
}

# Loads of a net through buffers and inverters. Each load is a list of type
# (pin, port or open), object, inversion (0 or 1), buffers and inverters
# passed.
proc wire_loads {net} {
  set loads {}
  set seen [dict create]
  set queue [list [list $net 0 0 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversion buffers inverters
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { lappend loads [list port $bterm $inversion $buffers $inverters] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [inst_kind $inst]
      if {$kind ni {buffer inverter}} {
        lappend loads [list pin $iterm $inversion $buffers $inverters]
        continue
      }
      set output [lindex [output_pins $inst] 0]
      if {[$output getNet] eq "NULL"} {
        lappend loads [list open $output $inversion $buffers $inverters]
        continue
      }
      if {$kind eq "inverter"} {
        lappend queue [list [$output getNet] [expr {1 - $inversion}] $buffers [expr {$inverters + 1}]]
      } else {
        lappend queue [list [$output getNet] $inversion [expr {$buffers + 1}] $inverters]
      }
    }
  }
  return $loads
}

# Nets reached from a net through buffers and inverters, the net included
proc wire_nets {net} {
  set nets {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [inst_kind [$iterm getInst]] ni {buffer inverter}} continue
      set output [lindex [output_pins [$iterm getInst]] 0]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return $nets
}

# Source of a net back through buffers and inverters: a list of type (port,
# pin or none), object or reason, inversion, buffers and inverters passed.
proc wire_source {net} {
  set inversion 0
  set buffers 0
  set inverters 0
  set seen [dict create]
  while {![dict exists $seen [$net getId]]} {
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $inversion $buffers $inverters] }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} {
      return [list none "[llength $drivers] drivers on net [name_of $net]" $inversion $buffers $inverters]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set kind [inst_kind $inst]
    if {$kind ni {buffer inverter}} { return [list pin $driver $inversion $buffers $inverters] }
    set input [lindex [input_pins $inst] 0]
    if {[$input getNet] eq "NULL"} {
      return [list none "open input [pin_text $input]" $inversion $buffers $inverters]
    }
    if {$kind eq "inverter"} {
      set inversion [expr {1 - $inversion}]
      incr inverters
    } else {
      incr buffers
    }
    set net [$input getNet]
  }
  return [list none "a loop of buffers and inverters at net [name_of $net]" $inversion $buffers $inverters]
}

proc source_text {source} {
  lassign $source type object inversion buffers inverters
  switch $type {
    port { set text "port [$object getName]" }
    pin { set text [pin_text $object] }
    default { return $object }
  }
  return "$text [via_text $buffers $inverters]"
}

# Loads of a list of nets through combinational cells (buffers, inverters
# and gates): a dict of flop pins, output ports, block pins and open outputs.
# The cone stops at the nets that carry a gated port's value (the dict
# values, by net id) and counts that port as reached.
proc cone {nets {values {}}} {
  set result [dict create flop_pins {} ports {} block_pins {} open {}]
  set seen [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[dict exists $values [$net getId]]} {
      dict lappend result ports [dict get $values [$net getId]]
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { dict lappend result ports [name_of $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      switch [inst_kind $load] {
        flop { dict lappend result flop_pins $iterm }
        block { dict lappend result block_pins $iterm }
        default {
          set driven 0
          foreach output [output_pins $load] {
            if {[$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
              set driven 1
            }
          }
          if {!$driven} { dict lappend result open $load }
        }
      }
    }
  }
  return $result
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Clock of a flop: the source of its clock pin through buffers and inverters
proc clock_source {inst} {
  set pins {}
  foreach iterm [input_pins $inst] {
    if {[flop_pin_role $iterm] eq "clock"} { lappend pins $iterm }
  }
  if {[llength $pins] != 1} { return [list none "[llength $pins] clock pins on [name_of $inst]" 0 0 0] }
  set net [[lindex $pins 0] getNet]
  if {$net eq "NULL"} { return [list none "open clock pin on [name_of $inst]" 0 0 0] }
  return [wire_source $net]
}

# Check a synchronizer flop's clock against the first stage's, and its scan
# enable against the port scan_en.
proc check_flop_pins {inst role} {
  set source [clock_source $inst]
  lassign $source type object inversion
  if {$type ne "port" || [$object getName] ne $::clock_port} {
    problem "$role [name_of $inst] is clocked from [source_text $source], not from $::clock_port"
  } elseif {[info exists ::first_clock_inversion] && $inversion != $::first_clock_inversion} {
    problem "$role [name_of $inst] is clocked on the other edge from the first stage ([source_text $source])"
  } else {
    set clock_text "clocked from [source_text $source]"
  }
  set enables {}
  foreach iterm [input_pins $inst] {
    if {[flop_pin_role $iterm] eq "scan_enable"} { lappend enables $iterm }
  }
  foreach iterm $enables {
    if {[$iterm getNet] eq "NULL"} {
      problem "$role [name_of $inst] has an open SE pin"
      continue
    }
    set source [wire_source [$iterm getNet]]
    lassign $source type object inversion
    if {$type ne "port" || [$object getName] ne $::enable_port || $inversion} {
      problem "SE of $role [name_of $inst] comes from [source_text $source], not from $::enable_port uninverted"
    } elseif {[info exists clock_text]} {
      say "  $role [name_of $inst] $clock_text, SE from [source_text $source]"
    }
  }
  if {![llength $enables] && [info exists clock_text]} {
    say "  $role [name_of $inst] $clock_text, no SE pin"
  }
}

if {[catch {
  if {![info exists ::env(TOP_DB)]} { fail "TOP_DB is not set" }
  set path $::env(TOP_DB)
  if {![file exists $path]} { fail "no database $path" }
  say "reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} { fail "$path holds no chip" }
  set block [$chip getBlock]
  set dbu [$block getDefUnits]
  say "block [$block getName]"

  # ports
  set ports [dict create]
  foreach name [concat $reset_port $clock_port $mode_port $enable_port $gated_ports] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    if {[$bterm getNet] eq "NULL"} { fail "port $name has no net" }
    dict set ports $name $bterm
  }
  foreach name [concat $reset_port $clock_port $mode_port $enable_port] {
    if {[[dict get $ports $name] getIoType] ne "INPUT"} { fail "port $name is not an input" }
  }
  foreach name $gated_ports {
    if {[[dict get $ports $name] getIoType] ne "OUTPUT"} { fail "port $name is not an output" }
  }

  # 1. the first stage, from the port core_rst_n
  say "1. loads of $reset_port through buffers and inverters:"
  set firsts {}
  foreach load [wire_loads [[dict get $ports $reset_port] getNet]] {
    lassign $load type object inversion buffers inverters
    set via [via_text $buffers $inverters]
    switch $type {
      port {
        problem "$reset_port reaches the output port [$object getName] $via"
        continue
      }
      open {
        problem "$reset_port reaches the open output [pin_text $object] $via"
        continue
      }
    }
    set inst [$object getInst]
    switch [inst_kind $inst] {
      flop {
        switch [flop_pin_role $object] {
          data {
            say "  [pin_text $object] $via"
            lappend firsts $inst
          }
          scan_in { say "  [pin_text $object] $via, a scan input (shift only), reported" }
          default { problem "$reset_port reaches [pin_text $object] $via, a flop pin other than D and SI" }
        }
      }
      gate {
        set bypass 0
        foreach other [input_pins $inst] {
          if {$other eq $object || [$other getNet] eq "NULL"} continue
          lassign [wire_source [$other getNet]] source_type source_object
          if {$source_type eq "port" && [$source_object getName] eq $mode_port} { set bypass 1 }
        }
        if {$bypass} {
          say "  [pin_text $object] $via, a gate that also reads $mode_port (test bypass)"
        } else {
          problem "$reset_port reaches [pin_text $object] $via, a gate that does not read $mode_port"
        }
      }
      default { problem "$reset_port reaches [pin_text $object] $via, a [inst_kind $inst] pin" }
    }
  }
  if {[llength $firsts] != 1} {
    fail "$reset_port reaches the D pin of [llength $firsts] flops through buffers and inverters, expected exactly one"
  }
  set first [lindex $firsts 0]
  say "  first stage: [name_of $first]"

  # 2. the flops that the first stage feeds
  set first_clock [clock_source $first]
  lassign $first_clock type object first_clock_inversion
  if {$type ne "port" || [$object getName] ne $clock_port} {
    fail "the first stage [name_of $first] is clocked from [source_text $first_clock], not from $clock_port"
  }
  say "2. loads of the first stage through buffers and inverters:"
  set stage_inputs {}
  set outputs 0
  foreach output [output_pins $first] {
    if {[$output getNet] eq "NULL"} continue
    incr outputs
    foreach load [wire_loads [$output getNet]] {
      lassign $load type object inversion buffers inverters
      set via "from [pin_name $output] [via_text $buffers $inverters]"
      switch $type {
        port {
          problem "the first stage reaches the output port [$object getName] $via"
          continue
        }
        open {
          problem "the first stage reaches the open output [pin_text $object] $via"
          continue
        }
      }
      set inst [$object getInst]
      switch [inst_kind $inst] {
        flop {
          switch [flop_pin_role $object] {
            data {
              say "  [pin_text $object] $via"
              lappend stage_inputs [list $inst [expr {$inversion ^ ([pin_name $output] eq "QN")}]]
            }
            scan_in { say "  [pin_text $object] $via, the scan chain's next flop (shift only), reported" }
            default { problem "the first stage reaches [pin_text $object] $via, a flop pin other than D and SI" }
          }
        }
        gate { problem "combinational gate [pin_text $object] reads the first stage $via" }
        default { problem "the first stage reaches [pin_text $object] $via, a [inst_kind $inst] pin" }
      }
    }
  }
  if {$outputs == 0} { fail "the first stage [name_of $first] drives no net" }
  set stages [lmap entry $stage_inputs { lindex $entry 0 }]
  if {[llength $stages] < $copies_expected || [llength $stages] > $copies_expected + 1} {
    problem "the first stage feeds the D pins of [llength $stages] flops, expected $copies_expected or [expr {$copies_expected + 1}] (the last stage and a flop for each gated port)"
  } else {
    say "  the first stage feeds the D pins of [llength $stages] flops and no gate"
  }
  set polarities [lsort -unique [lmap entry $stage_inputs { lindex $entry 1 }]]
  if {[llength $polarities] > 1} {
    problem "the flops that the first stage feeds take it at different polarities"
  } elseif {[llength $polarities]} {
    say "  each takes the first stage at the same polarity"
  }
  say "  clocks and scan enables:"
  check_flop_pins $first "first stage"
  foreach inst $stages { check_flop_pins $inst "stage" }

  # 3. the copies, from the ports that they gate. The value of a gated port
  # is the output of the gate that drives the port through buffers and
  # inverters. Logic inside may read that value, as the handshake's sent
  # terms do: such loads read the gated output, not the reset term alone, so
  # they are reported and not counted as loads of a copy.
  say "3. the gated ports and the loads of each of these flops through combinational cells:"
  set values [dict create]
  foreach name $gated_ports {
    set source [wire_source [[dict get $ports $name] getNet]]
    lassign $source type object
    if {$type ne "pin" || [inst_kind [$object getInst]] ne "gate"} {
      problem "$name is driven from [source_text $source], not from a gate"
      continue
    }
    set nets [wire_nets [$object getNet]]
    foreach net $nets { dict set values [$net getId] $name }
    set readers [cone $nets]
    set data [lsort -unique [lmap iterm [dict get $readers flop_pins] {
      expr {[flop_pin_role $iterm] eq "data" ? [name_of [$iterm getInst]] : [continue]}
    }]]
    set text [expr {[llength $data] ? " ([join $data " "])" : ""}]
    say "  $name: driven from [source_text $source]; its value is read inside by the D pins of [count_text [llength $data] flop]$text, reported"
  }
  set copies [dict create]
  set lasts {}
  foreach inst $stages {
    set starts {}
    foreach output [output_pins $inst] {
      if {[$output getNet] ne "NULL"} { lappend starts [$output getNet] }
    }
    set reach [cone $starts $values]
    set data {}
    set scan_in {}
    set other {}
    foreach iterm [dict get $reach flop_pins] {
      switch [flop_pin_role $iterm] {
        data { lappend data $iterm }
        scan_in { lappend scan_in $iterm }
        default { lappend other $iterm }
      }
    }
    set reached_ports [lsort -unique [dict get $reach ports]]
    set gated {}
    set others {}
    foreach name $reached_ports {
      if {$name in $gated_ports} { lappend gated $name } else { lappend others $name }
    }
    say [format "  %s reaches ports {%s}, the D pins of %s, %s, %s and %s" [name_of $inst] \
      [join $reached_ports " "] [count_text [llength [lsort -unique [lmap iterm $data { name_of [$iterm getInst] }]]] flop] \
      [count_text [llength $scan_in] "SI pin"] [count_text [llength $other] "other flop pin"] \
      [count_text [llength [dict get $reach block_pins]] "slice pin"]]
    foreach iterm $scan_in { say "    [pin_text $iterm], a scan input (shift only), reported" }
    foreach iterm $other { problem "[name_of $inst] reaches [pin_text $iterm], a flop pin other than D and SI" }
    foreach load [dict get $reach open] { problem "[name_of $inst] reaches [name_of $load], whose output is open" }
    if {[llength $gated] == 0} {
      lappend lasts [list $inst $data $reach $others]
      continue
    }
    if {[llength $gated] > 1} {
      problem "[name_of $inst] reaches [llength $gated] gated ports ([join $gated " "]), expected one"
    }
    foreach name $gated { dict lappend copies $name $inst }
    # A flop that gates a port and also reaches registers' D pins is the
    # last stage, which gates that port itself.
    if {[llength $data]} {
      say "    [name_of $inst] is the last stage, which gates [join $gated " "] itself"
      lappend lasts [list $inst $data $reach $others]
      continue
    }
    foreach name $others { problem "copy [name_of $inst] reaches the output port $name" }
    foreach iterm [dict get $reach block_pins] { problem "copy [name_of $inst] reaches the slice pin [pin_text $iterm]" }
    if {[llength $data]} {
      set names [lsort -unique [lmap iterm $data { name_of [$iterm getInst] }]]
      problem "copy [name_of $inst] reaches the D pins of [count_text [llength $names] flop], among them [lindex $names 0]"
    }
  }
  foreach name $gated_ports {
    if {![dict exists $copies $name]} {
      problem "no flop that the first stage feeds reaches $name"
      continue
    }
    set found [dict get $copies $name]
    if {[llength $found] != 1} {
      problem "$name is reached by [llength $found] copies ([join [lmap inst $found { name_of $inst }] " "]), expected one"
      continue
    }
    set copy [lindex $found 0]
    if {[$copy getPlacementStatus] in {NONE UNPLACED}} {
      problem "copy [name_of $copy] is not placed"
      continue
    }
    set bterm [dict get $ports $name]
    set port_boxes [$bterm getBPins]
    if {![llength $port_boxes] || [$bterm getBBox] eq "NULL"} {
      problem "port $name has no placed pin"
      continue
    }
    lassign [center [$copy getBBox]] cx cy
    lassign [center [$bterm getBBox]] px py
    set distance [expr {(abs($cx - $px) + abs($cy - $py)) / $dbu}]
    say [format "  flop for %-11s %s at (%.2f, %.2f) um, port at (%.2f, %.2f) um, %.2f um apart (Manhattan)" \
      $name [name_of $copy] [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$px / $dbu}] [expr {$py / $dbu}] $distance]
  }

  # 4. the last stage
  say "4. the last stage:"
  if {[llength $lasts] != 1} {
    problem "[llength $lasts] of the flops that the first stage feeds reach the registers' D pins or none of $gated_ports, expected one (the last stage)"
  }
  foreach entry $lasts {
    lassign $entry inst data reach others
    set registers [llength [lsort -unique [lmap iterm $data { name_of [$iterm getInst] }]]]
    lassign [center [$inst getBBox]] cx cy
    say [format "  %s at (%.2f, %.2f) um reaches the D pins of %s, ports {%s} and %s" \
      [name_of $inst] [expr {$cx / $dbu}] [expr {$cy / $dbu}] [count_text $registers flop] [join $others " "] \
      [count_text [llength [dict get $reach block_pins]] "slice pin"]]
    if {$registers == 0} { problem "the last stage [name_of $inst] reaches the D pin of no register" }
  }

  if {[llength $problems]} {
    fail "[llength $problems] findings, the first: [lindex $problems 0]"
  }
  say "the first stage [name_of $first] feeds the last stage and [expr {[llength $stages] - 1}] copies; each of $gated_ports takes its reset term from one of them"
  say "PASS"
} message]} {
  fail $message
}
