# Slice instances in the top netlist
#
# tclsh flow/lobelia_dpi/synth_slices.tcl NETLIST
#
# The SystemVerilog reader gives every black-boxed slice the names of the
# slice's generate loops as parameters. The slice has no parameters, and the
# timing tools reject them, so they are dropped from the netlist.

set netlist [lindex $argv 0]
set handle [open $netlist]
set text [read $handle]
close $handle

# drop the parameter list of each slice instance
set lines {}
set skipping 0
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^(\s*)dpi_slice #\($} $line -> indent]} {
    set skipping 1
    continue
  }
  if {$skipping} {
    if {[regexp {^\s*\) (\S+) \($} $line -> name]} {
      lappend lines "${indent}dpi_slice $name ("
      set skipping 0
      incr dropped
    }
    continue
  }
  lappend lines $line
}
set text [join $lines "\n"]
set instances [regexp -all -line {^\s*dpi_slice \S+ \($} $text]
puts "synth: $instances slice instances, $dropped parameter lists dropped"
if {$instances == 0} { error "synth: no slice instance in $netlist" }

set handle [open $netlist.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $netlist.tmp $netlist
