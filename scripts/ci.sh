#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# Steps in the background take the cores that THREADS leaves free, so the
# two together never ask for more than the machine has.
SPARE=$(( $(nproc) - THREADS ))
[ $SPARE -ge 1 ] || SPARE=1

count() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  count "$name" $? $((SECONDS - start))
}

# verdict of a signoff run: PASS, OPEN or PARTIAL is accepted, FAIL and ERROR are not
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "${SIGNOFF_CORES:-$THREADS}" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 40 "$out.log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out.log" | tail -n 1)
  [ $status -eq 0 ] && [ -n "$verdict" ] && ! echo "$verdict" | grep -qE 'FAIL|ERROR'
}

# Run a step in the background, with its command and output in
# build/ci/NAME.log and its exit status and time in build/ci/NAME.status.
background_step() {
  local name=$1
  shift
  echo "--- $name: started"
  local start=$SECONDS
  echo "$*" > "build/ci/$name.log"
  "$@" >> "build/ci/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "build/ci/$name.status"
  echo "--- $name: ended with status $status after $((SECONDS - start)) s"
}

# Report a background step once it has ended. A step that left no status
# has not run to its end, and fails.
report() {
  local name=$1
  echo "=== $name: $(head -n 1 "build/ci/$name.log" 2> /dev/null)"
  tail -n +2 "build/ci/$name.log" 2> /dev/null | tail -n 40
  local status=1 seconds=0
  if [ -s "build/ci/$name.status" ]; then
    read -r status seconds < "build/ci/$name.status"
  else
    echo "$name: no status, so the step did not run to its end"
  fi
  count "$name" "$status" "$seconds"
}

# Synthesize the levels that CI does not place, SPARE at a time, then
# check the constraints of each netlist in turn.
netlist_levels=(top:lobelia_dpi slice-final:dpi_slice_final top-final:lobelia_dpi_final
  slice-1g:dpi_slice_1g top-1g:lobelia_dpi_1g)
netlist_lane() {
  local entry name level
  for entry in "${netlist_levels[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$SPARE" ]; do
      wait -n
    done
    background_step "synth-${entry%%:*}" make "synth-${entry#*:}" &
  done
  wait
  for entry in "${netlist_levels[@]}"; do
    name=${entry%%:*}
    level=${entry#*:}
    SIGNOFF_CORES=$SPARE background_step "early-$name" \
      signoff_step "build/ci/early_${name//-/_}" "signoff/$level.toml" --early "build/$level/1_synth.v"
  done
}

# clear the statuses of an earlier run
mkdir -p build/ci
rm -f build/ci/*.status

step lock signoff lock

# Make the patched sources of the final revision and the speed grade ahead
# of the netlist levels, since the two syntheses of a revision would
# otherwise both write them.
step src-final make final-src
step src-1g make 1g-src

# Start the netlist levels now. Their steps are reported at the end.
echo "=== netlist levels: $SPARE cores in the background, logs in build/ci"
netlist_lane &
lane=$!

# lock, design and bench at both levels
step bench-top signoff_step build/ci/bench_top signoff/lobelia_dpi.toml --only lock,design,bench
step bench-slice signoff_step build/ci/bench_slice signoff/dpi_slice.toml --only lock,design,bench

# the same for the 1.0 GHz speed grade, on its patched sources
step bench-top-1g signoff_step build/ci/bench_top_1g signoff/lobelia_dpi_1g.toml --only lock,design,bench
step bench-slice-1g signoff_step build/ci/bench_slice_1g signoff/dpi_slice_1g.toml --only lock,design,bench

# mutants and coverage
step mutants signoff_step build/ci/mutants signoff/lobelia_dpi.toml --only mutants,coverage

# slice through global placement, with its own checks
step flow-slice make ci-dpi_slice THREADS="$THREADS"

# constraints before routing, at every level
step early-slice signoff_step build/ci/early_slice signoff/dpi_slice.toml --early build/dpi_slice/3_1_place_global.odb

# wait for the netlist levels
start=$SECONDS
wait $lane
echo "=== netlist levels: waited $((SECONDS - start)) s for them"
for entry in "${netlist_levels[@]}"; do
  report "synth-${entry%%:*}"
done
for entry in "${netlist_levels[@]}"; do
  report "early-${entry%%:*}"
done

echo
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
