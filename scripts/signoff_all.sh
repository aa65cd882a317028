#!/usr/bin/env bash
# Full build and sign-off of every level
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# verdict of a full signoff run: PASS or OPEN is accepted
signoff_full() {
  local config=$1
  local name
  name=$(basename "$config" .toml)
  mkdir -p build/logs
  signoff run "$config" -j "$THREADS" > "build/logs/signoff_$name.log" 2>&1
  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +fail |^SIGNOFF' "build/logs/signoff_$name.log"
  grep -qE '^SIGNOFF (PASS|OPEN)' "build/logs/signoff_$name.log"
}

# slice to GDS, its sign-off, and its views for the top
step slice-gds make gds-dpi_slice THREADS="$THREADS"
step slice-signoff signoff_full signoff/dpi_slice.toml
step slice-abstract make abstract-dpi_slice THREADS="$THREADS"

# top to GDS and its sign-off
step top-gds make gds-lobelia_dpi THREADS="$THREADS"
step top-signoff signoff_full signoff/lobelia_dpi.toml

# own checks on the final databases
for check in check-xsim check-slvt check-utilization check-channels check-clock-tree check-ir-sum check-scan-shift; do
  step "$check" make "$check"
done
step flat-timing make flat-timing
step check-selftest make check-selftest
step flat-timing-fails make flat-timing-fails

echo
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
