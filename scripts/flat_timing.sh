#!/usr/bin/env bash
# Flat timing across the hierarchy

set -u -o pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

BUILD=${BUILD:-build}
FLAT_DIR=${FLAT_DIR:-$BUILD/flat}
FLAT_JOBS=${FLAT_JOBS:-2}
FLAT_TIMEOUT=${FLAT_TIMEOUT:-3600}
FLAT_MODES=${FLAT_MODES:-func shift}
FLAT_CORNERS=${FLAT_CORNERS:-ss tt ff}

# Inputs default to the sign-off run folders, or with FLAT_INPUTS=views to
# the netlists and SPEF that 'views' writes. In a SPEF path, {corner} stands
# for the corner's tag (SS, TT or FF).
FLAT_VIEW_DIR=${FLAT_VIEW_DIR:-$FLAT_DIR/views}
if [ "${FLAT_INPUTS:-signoff}" = views ]; then
  top_default=$FLAT_VIEW_DIR/lobelia_dpi
  slice_default=$FLAT_VIEW_DIR/dpi_slice
  export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_default.v}
  export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_default.spef}
  export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$slice_default.v}
  export FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-$slice_default.spef}
else
  # The SPEF defaults stand apart, because the brace of {corner} would end
  # the parameter expansion.
  top_default=$BUILD/signoff/lobelia_dpi
  slice_default=$BUILD/signoff/dpi_slice
  top_spef_default="$top_default/parasitics/{corner}.spef"
  slice_spef_default="$slice_default/parasitics/{corner}.spef"
  export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_default/layout/final.v}
  export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_spef_default}
  export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$slice_default/layout/final.v}
  export FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-$slice_spef_default}
fi
export FLAT_LIB_DIR=${FLAT_LIB_DIR:-$FLAT_DIR/lib}

# Run one session of flat_timing.tcl. The arguments are the mode, the corner,
# the output folder and then extra environment settings.
session() {
  local mode=$1 corner=$2 out=$3
  shift 3
  mkdir -p "$out"
  rm -f "$out/summary.tsv"
  env "$@" FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out" \
    timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/sta.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "flat_timing: $out FAIL, timed out after $FLAT_TIMEOUT s" >> "$out/sta.log"
  elif [ $status -ne 0 ] && ! grep -q '^flat_timing: .*FAIL' "$out/sta.log"; then
    echo "flat_timing: $out FAIL, sta stopped with status $status" >> "$out/sta.log"
  fi
  grep '^flat_timing:' "$out/sta.log"
  return $status
}

# Start sessions for every mode and corner, at most FLAT_JOBS at a time. The
# arguments are the level, the output folder and extra environment settings,
# in which MODE and CORNER are replaced.
run_level() {
  local level=$1 folder=$2
  shift 2
  local pids=() names=() failed=0
  for mode in $FLAT_MODES; do
    for corner in $FLAT_CORNERS; do
      while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do wait -n; done
      local out=$folder/$mode/$corner
      echo "flat_timing: starting $level $mode $corner, log in $out/sta.log"
      local settings=()
      for setting in "$@"; do settings+=("$(echo "$setting" | sed "s/MODE/$mode/g; s/CORNER/$corner/g")"); done
      session "$mode" "$corner" "$out" FLAT_LEVEL="$level" "${settings[@]}" &
      pids+=($!)
      names+=("$level $mode $corner")
    done
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || { failed=1; echo "flat_timing: ${names[$index]} failed"; }
  done
  return $failed
}

# Join one table from every session, keeping the first header.
gather() {
  local name=$1 folder=$2 table=$FLAT_DIR/$1
  rm -f "$table"
  for mode in $FLAT_MODES; do
    for corner in $FLAT_CORNERS; do
      local rows=$folder/$mode/$corner/$name
      [ -f "$rows" ] || { echo "flat_timing: no $rows"; return 1; }
      if [ -f "$table" ]; then tail -n +2 "$rows" >> "$table"; else cp "$rows" "$table"; fi
    done
  done
}

run_all() {
  mkdir -p "$FLAT_DIR"
  local failed=0
  echo "flat_timing: top $FLAT_TOP_NETLIST, slice $FLAT_SLICE_NETLIST"
  echo "flat_timing: parasitics $FLAT_TOP_SPEF and $FLAT_SLICE_SPEF"

  # the slice alone, as the reference for hold inside the slices
  run_level dpi_slice "$FLAT_DIR/slice" || failed=1

  # the top with every slice copy
  run_level lobelia_dpi "$FLAT_DIR" FLAT_REFERENCE="$FLAT_DIR/slice/MODE/CORNER/hold_inside_slice.tsv" || failed=1

  for table in summary.tsv hold_margin.tsv clock.tsv; do
    gather $table "$FLAT_DIR" || failed=1
  done
  [ -f "$FLAT_DIR/summary.tsv" ] && column -t -s $'\t' "$FLAT_DIR/summary.tsv"
  [ -f "$FLAT_DIR/hold_margin.tsv" ] && column -t -s $'\t' "$FLAT_DIR/hold_margin.tsv"
  if [ $failed -ne 0 ]; then
    echo "flat_timing: FAIL, see $FLAT_DIR/summary.tsv and the session logs"
    return 1
  fi
  echo "flat_timing: PASS, setup and hold met in every mode and corner ($FLAT_DIR/summary.tsv)"
}

# Write a level's netlist and SPEF from a flow database. A routed database is
# extracted with the kit's rules. An unrouted one gets parasitics estimated
# from placement, and the log says so.
export_level() {
  local level=$1 database=$2 out=$3
  mkdir -p "$out"
  [ -f "$database" ] || { echo "flat_timing: FAIL, no database $database"; return 1; }
  cat > "$out/export_$level.tcl" <<'EOF'
source flow/lib/open.tcl
if {$level eq "lobelia_dpi"} {
  read_top_libs ss
} else {
  read_libs ss
}
read_db $::env(DATABASE)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(VIEW_DIR)/$level.spef
  puts "flat_timing: $level parasitics extracted into $::env(VIEW_DIR)/$level.spef"
} else {
  set_wire_model
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(VIEW_DIR)/$level.spef
  puts "flat_timing: $level parasitics estimated from placement into $::env(VIEW_DIR)/$level.spef"
}

# leave out fill, taps and other cells without a signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_DIR)/$level.v
puts "flat_timing: $level netlist in $::env(VIEW_DIR)/$level.v"
EOF
  echo "flat_timing: writing $level views from $database, log in $out/export_$level.log"
  LEVEL=$level BUILD_DIR=$BUILD/$level THREADS=${FLAT_JOBS} DATABASE=$database VIEW_DIR=$out \
    QT_QPA_PLATFORM=offscreen timeout "$FLAT_TIMEOUT" \
    openroad -no_init -no_splash -threads "$FLAT_JOBS" -exit "$out/export_$level.tcl" > "$out/export_$level.log" 2>&1
  local status=$?
  grep '^flat_timing:' "$out/export_$level.log"
  [ $status -eq 0 ] || { tail -5 "$out/export_$level.log"; echo "flat_timing: FAIL, $level views not written"; }
  return $status
}

views() {
  local out=$FLAT_VIEW_DIR
  export_level dpi_slice "${FLAT_SLICE_DB:-$BUILD/dpi_slice/6_final.odb}" "$out" || return 1
  export_level lobelia_dpi "${FLAT_TOP_DB:-$BUILD/lobelia_dpi/6_final.odb}" "$out" || return 1
}

# Each bad input must stop the run with its own message: a missing slice
# SPEF, and a top netlist in which one slice copy names a module that no
# netlist defines.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local out=$FLAT_DIR/fails/$name
  echo "flat_timing: expecting a failure on $name"
  if session func ss "$out" "$@" > /dev/null; then
    echo "flat_timing: $name passed, which it must not"
    return 1
  fi
  if grep -q "$pattern" "$out/sta.log"; then
    grep -m1 "$pattern" "$out/sta.log"
    echo "flat_timing: $name failed as expected"
  else
    tail -5 "$out/sta.log"
    echo "flat_timing: $name failed for another reason"
    return 1
  fi
}

fails() {
  local status=0
  local top_netlist=$FLAT_TOP_NETLIST
  [ -f "$top_netlist" ] || { echo "flat_timing: FAIL, no top netlist $top_netlist to alter"; return 1; }
  expect_failure missing_spef "FAIL, no slice SPEF" FLAT_SLICE_SPEF="$FLAT_DIR/fails/none.spef" || status=1

  # rename the master of u_slice_3 only
  mkdir -p "$FLAT_DIR/fails"
  local unlinked=$FLAT_DIR/fails/unlinked_top.v
  sed -E 's/^( *)dpi_slice( +u_slice_3 )/\1dpi_slice_unbuilt\2/' "$top_netlist" > "$unlinked"
  grep -q 'dpi_slice_unbuilt u_slice_3' "$unlinked" || { echo "flat_timing: FAIL, u_slice_3 not found in $top_netlist"; return 1; }
  expect_failure unlinked_copy "FAIL, .*u_slice_3" FLAT_TOP_NETLIST="$unlinked" || status=1
  return $status
}

case ${1:-run} in
  run) run_all ;;
  views) views ;;
  fails) fails ;;
  *) echo "usage: $0 [run|views|fails]"; exit 2 ;;
esac
