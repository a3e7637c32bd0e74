#!/usr/bin/env bash
set -euo pipefail

# Usage: alignment_fault.sh RTL WORK SIMULATOR_TEMPLATE [JOBS]
# Each case copies the RTL, changes the register file in one place and runs
# the STATUS bit 21 or revision run that must catch it, which must end in
# BENCH FAIL.
source_rtl=$1
work=$2
simulator=$3
jobs=${4:-4}
rm -rf "$work"
mkdir -p "$work"
file=gfprx_regs.sv
caught=0

run_case() {
  local name=$1 run=$2 before=$3 after=$4
  local copy=$work/$name/rtl
  mkdir -p "$copy"
  cp "$source_rtl"/*.sv "$copy/"
  if ! python3 - "$copy/$file" "$before" "$after" <<'PYTHON'
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(before, after))
PYTHON
  then
    echo "ALIGNMENT FAULT FAIL $name: the text to change is not found once in $file"
    exit 1
  fi
  if python3 scripts/bench_sweep.py run --extra-bench signoff/gfprx_common.toml --rtl "$copy" --work "$work/$name" \
       --simulator "$simulator" --jobs "$jobs" --expect each-fails --only "$run" >"$work/$name.log" 2>&1; then
    echo "case $name caught by $run:"
    grep -h -m 1 '^ERROR' "$work/$name/runs/$run/sim.log" || true
    caught=$((caught + 1))
    return 0
  fi
  echo "ALIGNMENT FAULT FAIL $name: $run did not end in BENCH FAIL"
  cat "$work/$name.log"
  exit 1
}

# SET TERM
set_line="assign alignment_set = event_q[0] || event_q[1];"
run_case frame_loss_sets alignment_events "$set_line" "assign alignment_set = event_q[0] || event_q[1] || event_q[3];"
run_case multiframe_loss_sets alignment_events "$set_line" "assign alignment_set = event_q[0] || event_q[1] || event_q[4];"
run_case overflow_left_out alignment_overflow "$set_line" "assign alignment_set = event_q[0];"

# CLEAR TERM
clear_line="assign alignment_clear = state == ACCESS && ring_ready_sync && access_write && status_hit && access_wdata[21];"
run_case clear_on_read alignment_events "$clear_line" \
  "assign alignment_clear = state == ACCESS && ring_ready_sync && status_hit && access_wdata[21];"
run_case clear_on_any_page alignment_events "$clear_line" \
  "assign alignment_clear = state == ACCESS && ring_ready_sync && access_write && offset == 8'h03 && access_wdata[21];"
run_case clear_without_bit alignment_events "$clear_line" \
  "assign alignment_clear = state == ACCESS && ring_ready_sync && access_write && status_hit;"

# The clear three core_clk cycles late, and three early, taken from the
# node's request toggle at the first edge after it.
run_case clear_late alignment_window "$clear_line" \
  "logic [2:0] clear_delay;
  always_ff @(posedge clk) clear_delay <= {clear_delay[1:0], state == ACCESS && ring_ready_sync && access_write && status_hit && access_wdata[21]};
  assign alignment_clear = clear_delay[2];"
run_case clear_early alignment_window "$clear_line" \
  "logic toggle_seen;
  always_ff @(posedge clk) toggle_seen <= req_toggle;
  assign alignment_clear = req_toggle != toggle_seen && req_toggle != ack_toggle && req_write && req_addr == 16'h0003 && req_wdata[21];"

# RESET AND REVISION
run_case no_core_reset alignment_resets "      alignment_lost <= 1'b0;
    end else if (alignment_set) begin" "    end else if (alignment_set) begin"
run_case revision_three revision "localparam logic [3:0]  REVISION = 4'd2;" "localparam logic [3:0]  REVISION = 4'd3;"

echo "ALIGNMENT FAULT PASS all $caught cases caught"
