#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/xsim}
source_dir=${3:-.}
design=$source_dir/design.json
bench=$source_dir/tests/checks/reset_unknown_bench.sv
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "check_xsim: FAIL, $*"
  exit 1
}

# find the sources
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$cell_model" ] || fail "no kit cell model at $cell_model"
[ -f "$bench" ] || fail "no bench at $bench"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
sources=()
for file in $files; do
  path=$rtl_dir/${file#rtl/}
  [ -f "$path" ] || fail "missing source $path"
  sources+=("$path")
done
models=("$source_dir"/models/*.sv)
[ -f "${models[0]}" ] || fail "no memory models in $source_dir/models"
mkdir -p "$out_dir"
echo "check_xsim: ${#sources[@]} RTL files from $rtl_dir as $design lists them, memory models from $source_dir/models, ICGx1_ASAP7_75t_R from the kit"
echo "check_xsim: bench $bench"

# Compile with the kit's model of the clock gate. Icarus gives only "sorry"
# messages for its specify block and makes its delayed signals plain copies.
if ! iverilog -g2012 -o "$out_dir/bench.vvp" -s reset_unknown_bench \
    "${sources[@]}" "${models[@]}" "$cell_model" "$bench" > "$out_dir/compile.log" 2>&1; then
  grep -v 'sorry:' "$out_dir/compile.log" | head -20
  fail "Icarus could not compile the RTL, see $out_dir/compile.log"
fi
echo "check_xsim: compiled, running"

# simulate
timeout 600 vvp -n "$out_dir/bench.vvp" > "$out_dir/run.log" 2>&1
status=$?
grep '^xsim:' "$out_dir/run.log"
[ $status -eq 124 ] && fail "the simulation timed out after 600 s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $out_dir/run.log"
grep -q '^xsim: PASS' "$out_dir/run.log" || fail "see $out_dir/run.log"
echo "check_xsim: PASS"
