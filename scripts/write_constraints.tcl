# Write the SDC that a level's constraint files give on a database, and the
# five worst setup endpoints, so that two sets of files can be compared.
# LEVEL, DB, SDC (the files in order) and OUT name the inputs and the
# output; SLICE_ABSTRACT names the slice views for the top.
if {$::env(LEVEL) eq "lobelia_dpi"} {
  source flow/lib/open.tcl
  source flow/lib/top_open.tcl
  add_block dpi_slice $::env(SLICE_ABSTRACT)
  read_top_libs ss
} else {
  source flow/lib/open.tcl
  read_libs ss
}
read_db $::env(DB)
foreach file $::env(SDC) { read_sdc $file }
write_sdc -digits 4 $::env(OUT)
report_checks -path_delay max -format end -group_path_count 5 > $::env(OUT).rpt
puts "write_constraints: wrote $::env(OUT)"
