# Synthesis of one level

yosys -import
package require json

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# read the design description
set handle [open $::env(DESIGN_JSON)]
set description [json::json2dict [read $handle]]
close $handle
set rtl_files [dict get $description files]
set include_dirs [dict get $description inc]
puts "synth: $level from [llength $rtl_files] files"

# unpack the slow corner for ABC, which reads no compressed Liberty
file mkdir $out_dir/lib
set libs {}
foreach source [kit_cell_libs ss $vt_list] {
  set target $out_dir/lib/[file rootname [file tail $source]]
  if {[file extension $source] eq ".gz"} {
    if {![file exists $target]} { exec gunzip -c $source > $target }
  } else {
    set target $source
  }
  lappend libs $target
}
set macro_libs [lmap master $macro_masters { kit_macro_lib $master }]

# read cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# read the RTL
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach dir $include_dirs { lappend slang_args -I$dir }
foreach master $macro_masters { lappend slang_args --blackboxed-module $master }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Modules that a level names in keep_modules are synthesized on their own
# and flattened only after mapping. Synthesis would otherwise merge equal
# gates of parallel instances, such as the test bypass gates of a reset
# synchronizer that each feed one pin group.
if {[info exists keep_modules]} {
  foreach module $keep_modules {
    # The reader makes a module of each instance, named after it.
    select -set kept_modules "$module" "$module\$*"
    select -assert-any @kept_modules
    setattr -mod -set keep_hierarchy 1 @kept_modules
    puts "synth: keeping the instances of $module apart:"
    select -list @kept_modules
  }
}

# generic synthesis, flattened
synth -top $design -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc
chformal -remove
opt -purge

# name each flop after its register bit
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# map flops to plain DFFHQN, the twin of the scan flop placed later
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
set seq_lib [lsearch -inline $libs *SEQ_[lindex $vt_list 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# map logic for the period at the slow corner
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps

if {[info exists keep_modules]} {
  setattr -mod -unset keep_hierarchy
  flatten
}
splitnets
opt_clean -purge

# tie cells and buffers for ports fed straight through
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf $buffer_cell A Y
check -assert -mapped

# reports and netlist
foreach lib $macro_libs { lappend lib_args -liberty $lib }
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
