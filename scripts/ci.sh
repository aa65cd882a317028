#!/usr/bin/env bash
# Continuous integration checks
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

# verdict of a signoff run: PASS, OPEN or PARTIAL is accepted, FAIL and ERROR are not
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "$THREADS" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 40 "$out.log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out.log" | tail -n 1)
  [ $status -eq 0 ] && [ -n "$verdict" ] && ! echo "$verdict" | grep -qE 'FAIL|ERROR'
}

mkdir -p build/ci

# lock, design and bench at both levels
step lock signoff lock
step bench-top signoff_step build/ci/bench_top signoff/lobelia_dpi.toml --only lock,design,bench
step bench-slice signoff_step build/ci/bench_slice signoff/dpi_slice.toml --only lock,design,bench

# the same for the 1.0 GHz speed grade, on its patched sources
step src-1g make 1g-src
step bench-top-1g signoff_step build/ci/bench_top_1g signoff/lobelia_dpi_1g.toml --only lock,design,bench
step bench-slice-1g signoff_step build/ci/bench_slice_1g signoff/dpi_slice_1g.toml --only lock,design,bench

# mutants and coverage
step mutants signoff_step build/ci/mutants signoff/lobelia_dpi.toml --only mutants,coverage

# slice through global placement, with its own checks
step flow-slice make ci-dpi_slice THREADS="$THREADS"

# constraints before routing, at every level
step early-slice signoff_step build/ci/early_slice signoff/dpi_slice.toml --early build/dpi_slice/3_1_place_global.odb
step synth-top make synth-lobelia_dpi THREADS="$THREADS"
step early-top signoff_step build/ci/early_top signoff/lobelia_dpi.toml --early build/lobelia_dpi/1_synth.v

echo
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
