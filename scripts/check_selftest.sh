#!/usr/bin/env bash
# Bad inputs for the project checks

set -u -o pipefail

check_dir=${CHECK_DIR:-build/checks}
threads=${CHECK_THREADS:-4}
source=${CHECK_SOURCE:-.}
rtl=${CHECK_RTL:-rtl}
slice_db=${CHECK_SLICE_DB:-build/dpi_slice/6_final.odb}
top_db=${CHECK_TOP_DB:-build/lobelia_dpi/6_final.odb}
slice_placed=${CHECK_SLICE_PLACED:-build/dpi_slice/3_place.odb}
top_placed=${CHECK_TOP_PLACED:-build/lobelia_dpi/3_place.odb}
slice_timing=${CHECK_SLICE_TIMING:-build/dpi_slice/abstract}
work=$check_dir/selftest
openroad_run="openroad -no_init -no_splash -threads $threads -exit"
caught=()
missed=()

rm -rf "$work"
mkdir -p "$work"

# Run one check on a bad input. It must exit non-zero and print the
# expected message, and anything else counts as a miss.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  echo "selftest: $name"
  if "$@" > "$log" 2>&1; then
    echo "selftest: $name MISSED, the check passed its bad input (see $log)"
    missed+=("$name")
  elif grep -q -- "$pattern" "$log"; then
    echo "selftest: $name caught: $(grep -m1 -- "$pattern" "$log")"
    caught+=("$name")
  else
    tail -5 "$log"
    echo "selftest: $name MISSED, the check failed for another reason (see $log)"
    missed+=("$name")
  fi
}

# Damage a database copy. A damage that cannot be made is a miss.
damage() {
  local kind=$1 input=$2 output=$3
  if ! DAMAGE=$kind DATABASE=$input OUTPUT=$output $openroad_run tests/checks/damage_database.tcl \
      > "$work/damage_$kind.log" 2>&1; then
    grep '^damage:\|Error' "$work/damage_$kind.log"
    echo "selftest: could not make the $kind damage from $input"
    missed+=("damage_$kind")
    return 1
  fi
  grep '^damage:' "$work/damage_$kind.log" | head -2
}

# xsim: one reset term removed from a valid register
cp -r "$rtl" "$work/rtl_no_reset"
before=$(grep -c "match_valid_q <= 1'b0;" "$work/rtl_no_reset/dpi_match_arb.sv")
sed -i "/match_valid_q <= 1'b0;/d" "$work/rtl_no_reset/dpi_match_arb.sv"
if [ "${before:-0}" -eq 1 ]; then
  echo "selftest: removed the reset of match_valid_q in a copy of dpi_match_arb.sv"
  expect_failure xsim "xsim: FAIL, a control output was unknown" \
    scripts/check_xsim.sh "$work/rtl_no_reset" "$work/xsim" "$source"
else
  echo "selftest: xsim MISSED, the reset of match_valid_q was not found"
  missed+=(xsim)
fi

# slvt: 40% of the slice's cells swapped to SLVT
if damage slvt "$slice_db" "$work/slice_slvt.odb"; then
  expect_failure slvt "check_slvt: FAIL, SLVT share over" \
    env SLICE_DB="$work/slice_slvt.odb" TOP_DB="$top_db" $openroad_run scripts/check_slvt.tcl
fi

# utilization: four more banks in the slice
if damage macros "$slice_db" "$work/slice_macros.odb"; then
  expect_failure utilization "check_utilization: FAIL, flat utilization" \
    env SLICE_DB="$work/slice_macros.odb" TOP_DB="$top_db" $openroad_run scripts/check_utilization.tcl
fi

# channels: one slice moved 3 um east
if damage channel "$top_db" "$work/top_channel.odb"; then
  expect_failure channels "over 12" \
    env TOP_DB="$work/top_channel.odb" $openroad_run scripts/check_channels.tcl
fi

# clock tree: placed databases without a tree, a bank clocked late and a
# weak tree buffer
expect_failure clock_tree_placed "has no clock tree" \
  env SLICE_TIMING="$slice_timing" scripts/check_clock_tree.py --slice-db "$slice_placed" --top-db "$top_placed" \
  --threads "$threads" --out-dir "$work/clock_placed"
if damage clock "$slice_db" "$work/slice_clock.odb"; then
  expect_failure clock_tree_skew "ss slice: .*OVER" \
    env SLICE_TIMING="$slice_timing" scripts/check_clock_tree.py --slice-db "$work/slice_clock.odb" --top-db "$top_db" \
    --threads "$threads" --out-dir "$work/clock_skew"
fi

if damage tree_slew "$slice_db" "$work/slice_tree_slew.odb"; then
  expect_failure clock_tree_slew "ss dpi_slice core_clk slew in the tree: .*OVER" \
    env SLICE_TIMING="$slice_timing" scripts/check_clock_tree.py --slice-db "$work/slice_tree_slew.odb" --top-db "$top_db" \
    --threads "$threads" --out-dir "$work/clock_tree_slew"
fi

# ir sum: a slice report over its share, and a missing report
expect_failure ir_sum_over "check_ir_sum: FAIL, static drop over" \
  scripts/check_ir_sum.py tests/checks/ir_slice_over.json tests/checks/ir_top_within.json
expect_failure ir_sum_missing "check_ir_sum: FAIL, cannot read" \
  scripts/check_ir_sum.py "$work/no_report.json" tests/checks/ir_top_within.json

# scan shift: one scan input of the slice cut open, and one scan enable
# open, which only the simulation shows
if damage scan "$slice_db" "$work/slice_scan.odb"; then
  expect_failure scan_shift_cut "BROKEN" \
    scripts/check_scan_shift.py --slice-db "$work/slice_scan.odb" --top-db "$top_db" --source "$source" \
    --threads "$threads" --out-dir "$work/scan_cut"
fi
if damage scan_enable "$slice_db" "$work/slice_scan_enable.odb"; then
  expect_failure scan_shift_enable "bits differ" \
    scripts/check_scan_shift.py --slice-db "$work/slice_scan_enable.odb" --top-db "$top_db" --source "$source" \
    --threads "$threads" --out-dir "$work/scan_enable"
fi

# scan shift: the test enable of the largest clock gate inverted, the
# netlist form of the gate wrapper's test enable mutant
if damage gate_test_enable "$slice_db" "$work/slice_gate_test_enable.odb"; then
  expect_failure scan_shift_gate_enable "bits differ" \
    scripts/check_scan_shift.py --slice-db "$work/slice_gate_test_enable.odb" --top-db "$top_db" --source "$source" \
    --threads "$threads" --out-dir "$work/scan_gate_enable"
fi

echo "selftest: caught ${#caught[@]}: ${caught[*]}"
if [ ${#missed[@]} -ne 0 ]; then
  echo "selftest: FAIL, missed ${#missed[@]}: ${missed[*]}"
  exit 1
fi
echo "selftest: PASS"
