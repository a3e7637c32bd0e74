#!/usr/bin/env bash
set -euo pipefail

# Usage: cut_count_fault.sh WORK SIMULATOR_TEMPLATE [JOBS]
# The corrected model must still catch a wrong count of packets cut. Each
# case runs the bench on a copy of rtl/ with one change, and at least one
# run must fail on counter 5 of some channel.
work=$1
simulator=$2
jobs=${3:-4}
rm -rf "$work"
mkdir -p "$work"

# RUNS
# The runs whose cut counts are exact come first. A case stops at its
# first failing run.
runs=(--only cuts --only abort --only errors --only deskew --only rehunt_joins_gfprx_n_trib_20
      --only rehunt_close_gfprx_n_trib_20 --only reset_lanes --only short_packets)

run_case() {
  local name=$1 file=$2 before=$3 after=$4
  local copy=$work/$name/rtl
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  if [ "$(grep -cF "$before" "$copy/$file")" != 1 ]; then
    echo "CUT COUNT FAULT FAIL $name: the line to change is not found once in $file"
    exit 1
  fi
  python3 - "$copy/$file" "$before" "$after" <<'PYTHON'
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(before, after))
PYTHON
  if python3 scripts/bench_sweep.py run --extra-bench signoff/gfprx_common.toml --rtl "$copy" --work "$work/$name" \
       --simulator "$simulator" --jobs "$jobs" --stop-on-fail --expect fail "${runs[@]}" >"$work/$name.log" 2>&1; then
    if grep -q 'counter 5 reads' "$work"/"$name"/runs/*/sim.log; then
      echo "case $name caught:"
      grep -h '^fail ' "$work/$name.log" | head -3
      grep -h -m 2 'counter 5 reads' "$work"/"$name"/runs/*/sim.log
      return 0
    fi
    echo "CUT COUNT FAULT FAIL $name: a run failed, but not on the count of packets cut"
    cat "$work/$name.log"
    exit 1
  fi
  echo "CUT COUNT FAULT FAIL $name: every run passed"
  cat "$work/$name.log"
  exit 1
}

# CASES
# A cut counted on every abort, whether the word or the sweep applies it and
# whether or not a packet is open, and a cut that adds two to its
# accumulator.
run_case cut_without_packet gfprx_assembler.sv \
  "assign cut_push = 2'(abort_cut) + 2'(src_valid && data_cut) + 2'(sweep_cut);" \
  "assign cut_push = 2'(abort_now) + 2'(src_valid && data_cut) + 2'(sweep_grant != '0);"
run_case cut_twice gfprx_stats.sv \
  "assign cuts_sum = cuts_old + 1'b1;" "assign cuts_sum = cuts_old + 2'd2;"

echo "CUT COUNT FAULT PASS both cases failed a run on counter 5"
