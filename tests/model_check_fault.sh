#!/usr/bin/env bash
set -euo pipefail

# Usage: model_check_fault.sh VIEWS WORK CHECK_COMMAND... --libs FAST_LIBS
# The check command comes without mode, corner, model and SPEF, which each
# case adds.
views=$1
work=$2
shift 2
check=("$@")
rm -rf "$work"
mkdir -p "$work"

run_case() {
  local name=$1 mode=$2 model=$3
  "${check[@]}" --mode "$mode" --corner fast --spef "$views/gfprx_fast.spef" --model "$views/$model" \
    --sdc "constraints/$mode.sdc" --work "$work/$name" >"$work/$name.log" 2>&1
}

# RIGHT MODEL
# The fast functional model against the fast netlist must pass, so that the
# case below fails for its input alone.
if ! run_case right func gfprx_func_fast.lib; then
  tail -20 "$work/right.log"
  echo "the model check fails the right model, so the fault case proves nothing" >&2
  exit 1
fi
grep '^MODEL CHECK' "$work/right.log"

# MODEL OF THE WRONG CORNER
# The slow functional model against the fast netlist. Clock to output is
# far longer at SS, so out_* must fail by name.
if run_case corner func gfprx_func_slow.lib; then
  echo "the model check passes the slow model against the fast netlist" >&2
  exit 1
fi
if ! grep -q '^  FAIL  out_data\[[0-9]*\] setup on core_clk' "$work/corner.log" ||
   ! grep -q '^MODEL CHECK FAIL func/fast' "$work/corner.log"; then
  tail -20 "$work/corner.log"
  echo "the model check did not name the out_* pins of the slow model" >&2
  exit 1
fi
grep -c '^  FAIL' "$work/corner.log" | sed 's/^/failing pin checks: /'
grep -m 2 '^  FAIL  out_data\[0\]' "$work/corner.log"
grep -m 1 '^  FAIL  lane0_data' "$work/corner.log"
grep '^MODEL CHECK' "$work/corner.log"

echo "the model check caught the model of the wrong corner"
