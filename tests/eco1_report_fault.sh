#!/usr/bin/env bash
set -euo pipefail

start_def=$1
start_spef=$2
scan=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# LAYOUT WITHOUT THE ECO
# The 1.0 layout has neither the new leaves nor the new scan runs.
if CORNER=typical MODE=func DEF=$start_def SPEF=$start_spef SCAN=$scan REPORT=$work/report.txt \
  openroad -exit -no_init -no_splash -threads 2 scripts/eco1_report.tcl >"$work/run.log" 2>&1; then
  echo "eco1_report passes $start_def, which holds no ECO" >&2
  exit 1
fi
if ! grep -q '^FAIL  leaf/enable ' "$work/run.log" || ! grep -q '^FAIL  leaf/discards ' "$work/run.log" || ! grep -q '^FAIL  hop/enable/in ' "$work/run.log" ||
   ! grep -q '^ECO1 REPORT FAIL' "$work/run.log"; then
  tail -20 "$work/run.log" >&2
  echo "eco1_report failed $start_def without naming the missing leaves and scan runs" >&2
  exit 1
fi
grep -h '^FAIL' "$work/run.log"
echo "ECO1 REPORT TEST PASS: the report fails a layout without the ECO"
