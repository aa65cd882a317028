#!/usr/bin/env bash
# Full build and sign-off of every level
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}
LOG_DIR=build/logs
STEPS=$LOG_DIR/signoff_steps.txt
mkdir -p "$LOG_DIR"
: > "$STEPS"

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

# verdict of a full signoff run: PASS or OPEN is accepted
signoff_full() {
  local config=$1
  local jobs=$2
  local name
  name=$(basename "$config" .toml)
  signoff run "$config" -j "$jobs" > "$LOG_DIR/signoff_$name.log" 2>&1
  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +fail |^SIGNOFF' "$LOG_DIR/signoff_$name.log"
  grep -qE '^SIGNOFF (PASS|OPEN)' "$LOG_DIR/signoff_$name.log"
}

# each flow stage of a level, so that every stage's wall time is recorded
level_stages() {
  local level=$1
  local stage
  for stage in synth floorplan place-global place cts route-global route final gds; do
    step "$level-$stage" make "$stage-$level" THREADS="$THREADS" || return 1
  done
}

# The slice's result is left in a file, for the steps that wait on it.
SLICE_DONE=$LOG_DIR/slice_chain.status
rm -f "$SLICE_DONE"
slice_chain() {
  if level_stages dpi_slice && step dpi_slice-abstract make abstract-dpi_slice THREADS="$THREADS"; then
    echo pass > "$SLICE_DONE"
  else
    echo fail > "$SLICE_DONE"
    return 1
  fi
}

slice_passed() {
  while [ ! -s "$SLICE_DONE" ]; do sleep 20; done
  [ "$(cat "$SLICE_DONE")" = pass ]
}

# The top's netlist needs no slice views, so it is synthesized beside the
# slice. Its back end waits for the slice's abstract.
top_chain() {
  local stage
  step lobelia_dpi-synth make synth-lobelia_dpi THREADS="$THREADS" || return 1
  slice_passed || return 1
  for stage in floorplan place-global place cts route-global route final gds; do
    step "lobelia_dpi-$stage" make "$stage-lobelia_dpi" THREADS="$THREADS" || return 1
  done
}

# project checks that read the final databases only
database_checks() {
  local check
  for check in check-slvt check-utilization check-channels check-clock-tree check-scan-shift; do
    step "$check" make "$check"
  done
}

# slice and top netlist side by side, with the RTL's own simulation
slice_chain &
slice_pid=$!
step check-xsim make check-xsim &
xsim_pid=$!
top_chain &
top_pid=$!

# slice sign-off beside the top's back end
{ slice_passed && step dpi_slice-signoff signoff_full signoff/dpi_slice.toml "$SIGNOFF_JOBS"; } &
slice_signoff_pid=$!
wait "$top_pid"
top_status=$?

# top sign-off beside the checks on the databases
if [ $top_status -eq 0 ]; then
  step lobelia_dpi-signoff signoff_full signoff/lobelia_dpi.toml "$THREADS" &
  top_signoff_pid=$!
  database_checks
  wait "$top_signoff_pid"
fi
wait "$slice_pid" "$slice_signoff_pid" "$xsim_pid"

# checks that read the sign-off runs' reports and parasitics
step check-ir-sum make check-ir-sum
step flat-timing make flat-timing
step check-selftest make check-selftest
step flat-timing-fails make flat-timing-fails

echo
echo "steps and wall times (s):"
cat "$STEPS"
passed=$(grep -c ' pass ' "$STEPS")
failed=$(grep -c ' FAIL ' "$STEPS")
expected=31
echo "signoff: $passed passed, $failed failed, $expected steps expected"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
