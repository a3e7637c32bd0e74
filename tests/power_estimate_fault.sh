#!/usr/bin/env bash
# The early power count must pass on the counts of its last run and fail on
# a simulation log that has lost the count of one clock gate.
set -u
counts=$1
work=$2
macro_libs=$3
rm -rf "$work" && mkdir -p "$work"

predict() {
  python3 scripts/power_estimate.py predict --gates "$counts/gates.json" --log "$1" --design design.json \
    --calibration scripts/power_estimate.toml --settings signoff/gfprx.limits.toml signoff/gfprx_common.toml signoff/gfprx.toml \
    --macro-libs $macro_libs -o "$2"
}

predict "$counts/sim.log" "$work/good.txt" > "$work/good.log" ||
  { tail -1 "$work/good.log"; echo "POWER ESTIMATE TEST FAIL the last count itself fails"; exit 1; }

# GATE COUNT MISSING
# The first gate of the list loses its line, so its open share is unknown
# and must not be taken as zero.
gate=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["gates"][0]["name"])' "$counts/gates.json")
grep -v "^DUTY OPEN 0 " "$counts/sim.log" > "$work/sim.log"
removed=$(( $(wc -l < "$counts/sim.log") - $(wc -l < "$work/sim.log") ))
[ "$removed" -eq 1 ] || { echo "POWER ESTIMATE TEST FAIL $removed log lines removed for $gate, not 1"; exit 1; }
if predict "$work/sim.log" "$work/bad.txt" > "$work/bad.log"; then
  echo "POWER ESTIMATE TEST FAIL a log without the count of $gate passes"
  exit 1
fi
grep "^POWER ESTIMATE FAIL" "$work/bad.log" || { echo "POWER ESTIMATE TEST FAIL no failure message"; exit 1; }
grep -qF "$gate" "$work/bad.log" || { echo "POWER ESTIMATE TEST FAIL the failure does not name $gate"; exit 1; }
[ ! -e "$work/bad.txt" ] || { echo "POWER ESTIMATE TEST FAIL a report was left behind"; exit 1; }
echo "POWER ESTIMATE TEST PASS"
