#!/usr/bin/env bash
# Equivalence proofs of the mutant survivors
set -uo pipefail
cd "$(dirname "$0")/.."
repo=$(pwd)

selftest=0
rtl=${MUTANT_PROOFS_RTL:-rtl}
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1; shift ;;
    --rtl) rtl=${2:?--rtl needs a folder}; shift 2 ;;
    *) break ;;
  esac
done
work=${1:-${MUTANT_PROOFS_DIR:-build/mutant_proofs}}
mkdir -p "$work"
work=$(cd "$work" && pwd)
eq_dir=$repo/verification/equivalence
timeout_s=${MUTANT_PROOF_TIMEOUT:-1800}

if [ ! -f "$rtl/dpi_slice.sv" ]; then
  echo "FAILED: $rtl holds no slice RTL"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)

# The final revision's engine has depth limit ports, so the proofs whose
# miter differs there run from their *_final.sby files.
variant=
revision="base revision"
if [ -f "$rtl/dpi_depth_limits.sv" ]; then
  variant=_final
  revision="final revision"
fi
# The 1.0 GHz speed grade's dispatcher and metadata merge gate their pin
# outputs with port_rst_n, from a test bypass gate of their own on the core
# reset's last stage, so the proofs of survivor 4 run from their *_1g.sby
# files, which drive it from one free input of the miter.
credits_variant=
if grep -Eq '^\s*input\s+logic\s+port_rst_n\b' "$rtl/dpi_dispatch.sv"; then
  credits_variant=_1g
  revision="1.0 GHz speed grade"
fi
if [ $selftest -eq 1 ]; then
  echo "self-test of the mutant proofs, $revision: RTL $rtl, work $work"
else
  echo "mutant proofs, $revision: RTL $rtl, work $work"
fi

# read the slice's files from the design description beside the RTL
slice_json=$(dirname "$rtl")/designs/dpi_slice.json
slice_files=$(python3 - "$slice_json" <<'EOF'
import json
import sys

for path in json.load(open(sys.argv[1]))["files"]:
    if not path.startswith("rtl/"):
        sys.exit(f"{sys.argv[1]}: {path} is not under rtl/")
    print(path.removeprefix("rtl/"))
EOF
) || {
  echo "FAILED: no slice file list in $slice_json"
  exit 1
}

export EQ_DIR=$eq_dir REPO_DIR=$repo
export TMPDIR=${TMPDIR:-/tmp}

status=0

# copy NAME SUBDIR [FILE OLD NEW]: golden or mutated RTL for one proof, with
# the slice's file list for read_slang -F
copy() {
  local name=$1 sub=$2
  shift 2
  "$eq_dir/mutate.py" "$rtl" "$work/$name/$sub" "$@" || {
    echo "FAILED $name: cannot apply the mutation to $sub"
    status=1
    return 1
  }
  printf '%s\n' "$slice_files" > "$work/$name/$sub/slice.f"
}

# prove NAME SBY [TASK]: run one proof and print its result line
prove() {
  local name=$1 sby=$2 task=${3:-} start end result log engines
  start=$(date +%s)
  log=$work/$name/sby.log
  echo "running $name: $sby${task:+ ($task)}, limit $timeout_s s"
  PROOF_DIR=$work/$name timeout "$timeout_s" sby -f -d "$work/$name/run" "$eq_dir/$sby" $task > "$log" 2>&1
  local rc=$?
  end=$(date +%s)
  engines=$(sed -n '/^\[engines\]/{n;p;}' "$eq_dir/$sby")
  if grep -q 'DONE (PASS' "$log"; then
    result=PROVED
  elif grep -q 'DONE (FAIL' "$log"; then
    result=FAILED
  else
    result=UNDECIDED
  fi
  if [ $selftest -eq 1 ]; then
    if [ "$result" = FAILED ]; then
      echo "SELFTEST ok      $name: $sby fails on the bad input ($engines, $((end - start)) s)"
    else
      echo "SELFTEST BROKEN  $name: $sby gives $result on the bad input ($engines, $((end - start)) s, rc $rc)"
      status=1
    fi
  else
    echo "$result $name: $sby ($engines, $((end - start)) s, log $log)"
    [ "$result" = PROVED ] || status=1
  fi
}


q="'"

# survivors 1 and 5: the engine's clock gate, and the store's grant that the engine miter assumes
if [ $selftest -eq 0 ]; then
  copy store_grant gold
else
  copy store_grant gold dpi_window_store.sv \
    'read_request[engine] && !start_held[engine]' '!start_held[engine]'
fi
prove store_grant store_grant.sby

# Survivors 1 and 5: the lemma that the slice reads a record or a finish only
# while valid, which lets the engine miter compare them only then. Its
# self-test is a bounded check, as for the lemma of survivor 4.
valid_task=proof
if [ $selftest -eq 0 ]; then
  copy valid_reads gold
else
  # a slot header that takes a finish without its valid
  valid_task=selftest
  copy valid_reads gold dpi_window_store.sv \
    "assign finish_hit[engine] = finish_valid[engine] && finish_slot[engine] == 3${q}(slot);" \
    "assign finish_hit[engine] = finish_slot[engine] == 3${q}(slot);"
fi
prove valid_reads valid_reads$variant.sby $valid_task

copy m1_gate_enable gold
if [ $selftest -eq 0 ]; then
  copy m1_gate_enable gate dpi_clock_gate.sv '.ENA  (enable),' ".ENA  (1${q}b1),"
else
  # a gate that does not open for a window offered to an idle engine
  copy m1_gate_enable gate dpi_engine.sv 'assign gate_enable = rst | busy | start_valid | bank_write;' \
    'assign gate_enable = rst | busy | bank_write;'
fi
prove m1_gate_enable m1_gate_enable$variant.sby

copy m5_scan_enable gold
if [ $selftest -eq 0 ]; then
  copy m5_scan_enable gate dpi_clock_gate.sv '.SE   (scan_en),' '.SE   (!scan_en),'
else
  # the same mutant on a gate whose enable misses a window offered
  copy m5_scan_enable gate dpi_clock_gate.sv '.SE   (scan_en),' '.SE   (!scan_en),' &&
    "$eq_dir/mutate.py" "$work/m5_scan_enable/gate" "$work/m5_scan_enable/gate.2" dpi_engine.sv \
      'assign gate_enable = rst | busy | start_valid | bank_write;' 'assign gate_enable = rst | busy | bank_write;' &&
    rm -rf "$work/m5_scan_enable/gate" && mv "$work/m5_scan_enable/gate.2" "$work/m5_scan_enable/gate"
fi
prove m5_scan_enable m5_scan_enable$variant.sby

# survivor 6: the window buffer written on the falling edge
if [ $selftest -eq 0 ]; then
  copy m6_store_collision gold
else
  # an engine may read the word being written
  copy m6_store_collision gold dpi_window_store.sv \
    '{1'"${q}"'b0, read_word[engine]} < fill_count_q' '{1'"${q}"'b0, read_word[engine]} <= fill_count_q'
fi
prove m6_store_collision m6_store_collision.sby

copy m6_window_ram_clock gold
if [ $selftest -eq 0 ]; then
  copy m6_window_ram_clock gate dpi_window_ram.sv '.wclk      (clk),' '.wclk      (!clk),'
else
  # both ports on the falling edge: reads come half a cycle early
  copy m6_window_ram_clock gate dpi_window_ram.sv '.rclk      (clk),' '.rclk      (!clk),' &&
    "$eq_dir/mutate.py" "$work/m6_window_ram_clock/gate" "$work/m6_window_ram_clock/gate.2" dpi_window_ram.sv \
      '.wclk      (clk),' '.wclk      (!clk),' &&
    rm -rf "$work/m6_window_ram_clock/gate" && mv "$work/m6_window_ram_clock/gate.2" "$work/m6_window_ram_clock/gate"
fi
prove m6_window_ram_clock m6_window_ram_clock.sby

# survivor 4: credits_full of the dispatcher
if [ $selftest -eq 0 ]; then
  copy m4_slice_interface gold
else
  # a credit in every cycle of meta_ready, with or without a word
  copy m4_slice_interface gold dpi_meta_update.sv 'credit_q <= meta_valid_q && meta_ready;' 'credit_q <= meta_ready;'
fi
prove m4_slice_interface m4_slice_interface.sby

# Survivor 4: the lemma that every slot credit is back wherever drained_q
# reads credits_full. Its self-test is a bounded check, because a depth-1
# induction only shows a bad design as an undecided step.
lemma_task=proof
if [ $selftest -eq 0 ]; then
  copy m4_credits_lemma gold
else
  # a credit of slice 0 that never returns
  lemma_task=selftest
  copy m4_credits_lemma gold dpi_dispatch.sv 'credit_q <= link_credit;' "credit_q <= link_credit & 8${q}hFE;"
fi
prove m4_credits_lemma m4_credits_lemma$credits_variant.sby $lemma_task

copy m4_credits_full gold
if [ $selftest -eq 0 ]; then
  copy m4_credits_full gate dpi_dispatch.sv \
    "        credits_full = 1${q}b0;" "        credits_full = 1${q}b1;"
else
  # the same mutant with a drained flag that ignores CTRL.enable
  copy m4_credits_full gate dpi_dispatch.sv \
    "        credits_full = 1${q}b0;" "        credits_full = 1${q}b1;" \
    dpi_dispatch.sv 'drained_q <= !enable & !ready_q' 'drained_q <= !ready_q'
fi
prove m4_credits_full m4_credits_full$credits_variant.sby

# Survivor 3: the lost reset of entry_valid_q in engine 1 of a slice. The
# mutation goes behind a parameter that only engine 1 sets, because both
# engines are instances of one module. The self-test is a bounded check, as
# for the lemma of survivor 4.
engine_one=(dpi_engine.sv 'module dpi_engine\n  import dpi_pkg::*;\n(' \
  "module dpi_engine\n  import dpi_pkg::*;\n#(parameter bit MUTATED = 1${q}b0)\n(" \
  dpi_slice.sv '    dpi_engine scan (' '    dpi_engine #(.MUTATED(engine == 1)) scan (')
entry_lost=(dpi_engine.sv "entry_valid_q <= 1${q}b0;" "entry_valid_q <= MUTATED ? read_valid_q : 1${q}b0;")
entry_task=proof
copy m3_entry_reset gold
if [ $selftest -eq 0 ]; then
  copy m3_entry_reset gate "${engine_one[@]}" "${entry_lost[@]}"
else
  # a flag that the reset sets instead of clearing
  entry_task=selftest
  copy m3_entry_reset gate "${engine_one[@]}" dpi_engine.sv "entry_valid_q <= 1${q}b0;" "entry_valid_q <= MUTATED;"
fi
prove m3_entry_reset m3_entry_reset$variant.sby $entry_task

# Reach each difference that the invariants of survivor 3 bound. The
# self-test gives the covers two golden copies, in which none is reached.
copy m3_entry_cover gold
if [ $selftest -eq 0 ]; then
  copy m3_entry_cover gate "${engine_one[@]}" "${entry_lost[@]}"
else
  copy m3_entry_cover gate "${engine_one[@]}"
fi
prove m3_entry_cover m3_entry_reset$variant.sby cover

exit $status
