#!/usr/bin/env bash
# Full build and sign-off of both revisions
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}
# The final top's sign-off is the last long step, with little beside it.
LAST_SIGNOFF_JOBS=${LAST_SIGNOFF_JOBS:-12}
# A top's sign-off holds up to 16 GB; three side by side ran out of memory
# on a machine of 47 GB, so at most this many run at a time.
TOP_SIGNOFF_SLOTS=${TOP_SIGNOFF_SLOTS:-2}
LOG_DIR=build/logs
# revisions built beside the base: the final revision and the 1.0 GHz speed
# grade unless REVISIONS names fewer
REVISIONS=${REVISIONS:-final 1g}
[ -n "$REVISIONS" ] || REVISIONS="final 1g"

# A release compares its figures with runs/signoff.csv, so it cannot write it.
if [ "${RECORD:-0}" = 1 ] && [ "${RELEASE:-0}" = 1 ]; then
  echo "signoff: RELEASE=1 compares with runs/signoff.csv and cannot take RECORD=1"
  exit 2
fi

STEPS=$LOG_DIR/signoff_steps.txt
mkdir -p "$LOG_DIR"
: > "$STEPS"

# With RELEASE=1 every signoff run applies the release bars, under which
# an open item fails.
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
  echo "signoff: every signoff run with --release"
fi
# With RECORD=1 every signoff run writes its figures to runs/signoff.csv,
# which its record check then leaves out.
if [ "${RECORD:-0}" = 1 ]; then
  release+=(--record)
  echo "signoff: every signoff run with --record"
fi

# Run one step, print its output under its name and note its result and
# wall time. Steps of one line run in order, and lines run side by side.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $* ($(date -u +%H:%M:%S))"
  if "$@" > "$LOG_DIR/step_$name.log" 2>&1; then
    echo "$name pass $((SECONDS - start))" >> "$STEPS"
    sed "s/^/$name: /" "$LOG_DIR/step_$name.log" | tail -40
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "$name FAIL $((SECONDS - start))" >> "$STEPS"
    sed "s/^/$name: /" "$LOG_DIR/step_$name.log" | tail -40
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    return 1
  fi
}

# Run a command while holding one of the top sign-off slots, waiting for
# a free one first.
with_top_slot() {
  local slot fd rc
  while true; do
    for slot in $(seq 1 "$TOP_SIGNOFF_SLOTS"); do
      exec {fd}> "$LOG_DIR/top_signoff_slot_$slot.lock"
      if flock -n "$fd"; then
        "$@"
        rc=$?
        exec {fd}>&-
        return $rc
      fi
      exec {fd}>&-
    done
    sleep 20
  done
}

not_run() {
  echo "=== $1: not run, $2"
  return 1
}

# verdict of a full signoff run: PASS or OPEN is accepted
signoff_full() {
  local config=$1
  local jobs=$2
  local name
  name=$(basename "$config" .toml)
  signoff run "$config" -j "$jobs" "${release[@]}" > "$LOG_DIR/signoff_$name.log" 2>&1
  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +fail |^SIGNOFF' "$LOG_DIR/signoff_$name.log"
  grep -qE '^SIGNOFF (PASS|OPEN)' "$LOG_DIR/signoff_$name.log"
}

# flow stages of a level in order, so that every stage's wall time is recorded
BACK_END="floorplan place-global place cts route-global route final gds"
stages() {
  local level=$1
  local stage
  shift
  for stage in "$@"; do
    if [[ $level == lobelia_dpi* && $stage == route ]]; then
      # A top's detailed route holds 12 to 13 GB; two beside the other
      # steps ran out of memory on a machine of 47 GB, so one at a time.
      step "$level-$stage" flock "$LOG_DIR/top_route.lock" make "$stage-$level" THREADS="$THREADS" || return 1
    else
      step "$level-$stage" make "$stage-$level" THREADS="$THREADS" || return 1
    fi
  done
}

# Each chain of steps leaves its result in a file, for the steps that wait
# on it.
CHAINS="base_slice base_top base_top_pins base_slice_signoff"
for suffix in $REVISIONS; do CHAINS="$CHAINS ${suffix}_slice ${suffix}_slice_signoff"; done
for chain in $CHAINS; do rm -f "$LOG_DIR/$chain.status"; done

record() {
  local chain=$1
  shift
  if "$@"; then
    echo pass > "$LOG_DIR/$chain.status"
  else
    echo fail > "$LOG_DIR/$chain.status"
    return 1
  fi
}

passed() {
  local file=$LOG_DIR/$1.status
  while [ ! -s "$file" ]; do sleep 20; done
  [ "$(cat "$file")" = pass ]
}

# project checks that read the final databases only, for a target suffix
database_checks() {
  local suffix=$1
  local check
  for check in check-slvt check-utilization check-channels check-clock-tree check-scan-shift; do
    step "$check$suffix" make "$check$suffix"
  done
}

# checks that read the sign-off runs' reports and parasitics
# The self-test damages copies of its own, so the final revision's, which
# ends the run, goes beside flat timing. The base's run while the final
# top signs off, and stay in order to leave it the cores.
signoff_checks() {
  local suffix=$1
  local selftest=
  step "check-ir-sum$suffix" make "check-ir-sum$suffix"
  if [ -n "$suffix" ]; then
    step "check-selftest$suffix" make "check-selftest$suffix" &
    selftest=$!
  fi
  step "flat-timing$suffix" make "flat-timing$suffix"
  [ -n "$suffix" ] || step "check-selftest$suffix" make "check-selftest$suffix"
  step "flat-timing-fails$suffix" make "flat-timing-fails$suffix"
  [ -z "$selftest" ] || wait "$selftest"
}

# base slice
base_slice() {
  stages dpi_slice synth $BACK_END && step dpi_slice-abstract make abstract-dpi_slice THREADS="$THREADS"
}

# The top's netlist needs no slice views, so it is synthesized beside the
# slice. Its back end waits for the slice's abstract, and the final top's
# for its global placement, whose pins it copies.
base_top() {
  if ! step lobelia_dpi-synth make synth-lobelia_dpi THREADS="$THREADS" || ! passed base_slice; then
    echo fail > "$LOG_DIR/base_top_pins.status"
    not_run "lobelia_dpi back end" "its synthesis or the base slice did not pass"
    return 1
  fi
  record base_top_pins stages lobelia_dpi floorplan place-global || return 1
  stages lobelia_dpi ${BACK_END#floorplan place-global }
}

base_slice_signoff() {
  passed base_slice || not_run dpi_slice-signoff "the base slice did not pass" || return 1
  step dpi_slice-signoff signoff_full signoff/dpi_slice.toml "$SIGNOFF_JOBS"
}

# A revision's slice is laid out in the base slice's outline, rows, pins
# and grid, which its floorplan reads from the base slice's routed
# database. The final revision (suffix final) and the 1.0 GHz speed grade
# (suffix 1g) are built alike, each from its own patched sources.
revision_slice() {
  local suffix=$1
  local netlist=$2
  [ "$netlist" -eq 0 ] || not_run "dpi_slice_$suffix back end" "its synthesis failed" || return 1
  passed base_slice || not_run "dpi_slice_$suffix back end" "the base slice did not pass" || return 1
  stages "dpi_slice_$suffix" $BACK_END && step "dpi_slice_$suffix-abstract" make "abstract-dpi_slice_$suffix" THREADS="$THREADS"
}

revision_slice_signoff() {
  local suffix=$1
  step "dpi_slice_$suffix-signoff" signoff_full "signoff/dpi_slice_$suffix.toml" "$SIGNOFF_JOBS"
}

# One revision, one step at a time beside the base. Its slice runs beside
# the base top's back end, and its sign-off beside its top's.
revision() {
  local suffix=$1
  local slice_netlist top_netlist
  step "$suffix-src" make "$suffix-src"
  step "check-xsim-$suffix" make "check-xsim-$suffix"
  step "dpi_slice_$suffix-synth" make "synth-dpi_slice_$suffix" THREADS="$THREADS"
  slice_netlist=$?
  step "lobelia_dpi_$suffix-synth" make "synth-lobelia_dpi_$suffix" THREADS="$THREADS"
  top_netlist=$?

  # the slice, then its sign-off beside the top's back end
  record "${suffix}_slice" revision_slice "$suffix" $slice_netlist
  if passed "${suffix}_slice"; then
    record "${suffix}_slice_signoff" revision_slice_signoff "$suffix" &
  else
    echo fail > "$LOG_DIR/${suffix}_slice_signoff.status"
    not_run "dpi_slice_$suffix-signoff" "the $suffix slice did not pass"
  fi

  # the top, after its slice's abstract and GDS
  local rest="lobelia_dpi_$suffix back end, sign-off and checks"
  [ "$top_netlist" -eq 0 ] || not_run "$rest" "its synthesis failed" || return 1
  passed "${suffix}_slice" || not_run "$rest" "the $suffix slice did not pass" || return 1
  passed base_top_pins || not_run "$rest" "the base top's global placement, which gives its pins, did not pass" || return 1
  stages "lobelia_dpi_$suffix" $BACK_END \
    || not_run "lobelia_dpi_$suffix sign-off and checks" "the $suffix top did not pass" || return 1

  # The checks that read only the revision's databases run beside its top's
  # sign-off, which starts from the base top's routed database.
  local checks
  database_checks "-$suffix" &
  checks=$!
  passed "${suffix}_slice_signoff"
  if passed base_top; then
    with_top_slot step "lobelia_dpi_$suffix-signoff" signoff_full "signoff/lobelia_dpi_$suffix.toml" "$LAST_SIGNOFF_JOBS"
  else
    not_run "lobelia_dpi_$suffix-signoff" "the base top did not pass"
  fi
  wait "$checks"
  signoff_checks "-$suffix"
}

# start both revisions, with the base RTL's own simulation
step check-xsim make check-xsim &
record base_slice base_slice &
record base_top base_top &
record base_slice_signoff base_slice_signoff &
for suffix in $REVISIONS; do
  revision "$suffix" &
done

# base top sign-off, then the checks on its databases
if passed base_top; then
  with_top_slot step lobelia_dpi-signoff signoff_full signoff/lobelia_dpi.toml "$THREADS"
  database_checks ""
else
  not_run "lobelia_dpi-signoff and the database checks" "the base top did not pass"
fi

# base checks of both sign-off runs, once the slice's has ended
passed base_slice_signoff
signoff_checks ""
wait

echo
echo "steps and wall times (s):"
cat "$STEPS"
passed=$(grep -c ' pass ' "$STEPS")
failed=$(grep -c ' FAIL ' "$STEPS")
# 31 steps of the base and 32 of each revision
expected=$((31 + 32 * $(wc -w <<< "$REVISIONS")))
echo "signoff: $passed passed, $failed failed, $expected steps expected"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
