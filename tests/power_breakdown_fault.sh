#!/usr/bin/env bash
# The power breakdown must pass on the sign-off folder it was made from and
# fail on a copy whose instances file is cut off in the middle of a line,
# and on one whose activity file has lost the enable of a core clock gate.
set -u
signoff_dir=$1
tables=$2
work=$3
rm -rf "$work" && mkdir -p "$work/signoff/power" "$work/enable/power" "$work/enable/activity"

breakdown() {
  python3 scripts/power_breakdown.py --signoff "$1" --tables "$tables" \
    --settings signoff/gfprx.limits.toml signoff/gfprx_common.toml signoff/gfprx.toml \
    --clocks core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk -o "$2"
}

# $1 folder, $2 what is wrong with it, $3 text that the failure must name
must_fail() {
  if breakdown "$work/$1" "$work/$1.txt" > "$work/$1.log"; then
    echo "POWER BREAKDOWN TEST FAIL $2 passes"
    exit 1
  fi
  grep "^POWER BREAKDOWN FAIL" "$work/$1.log" || { echo "POWER BREAKDOWN TEST FAIL no failure message for $2"; exit 1; }
  grep -qF "$3" "$work/$1.log" || { echo "POWER BREAKDOWN TEST FAIL the failure for $2 does not name $3"; exit 1; }
  [ ! -e "$work/$1.txt" ] || { echo "POWER BREAKDOWN TEST FAIL a report was left behind for $2"; exit 1; }
}

breakdown "$signoff_dir" "$work/good.txt" > "$work/good.log" ||
  { tail -1 "$work/good.log"; echo "POWER BREAKDOWN TEST FAIL the sign-off folder itself fails"; exit 1; }

# CUT INSTANCES FILE
cp "$signoff_dir/report.json" "$work/signoff/"
instances=$signoff_dir/power/instances.tsv
head -c $(($(stat -c %s "$instances") / 2)) "$instances" > "$work/signoff/power/instances.tsv"
must_fail signoff "a cut instances file" "instances.tsv line"

# CORE CLOCK GATE ENABLE MISSING
# The first gate of the report's gate table loses its ENA line. Tcl escapes
# the brackets of the instance name in the activity file.
gate=$(awk '/CLOCK GATES \(uW\)/ {table = 1} table && /^---/ {getline; print $1; exit}' "$work/good.txt")
[ -n "$gate" ] || { echo "POWER BREAKDOWN TEST FAIL the report has no core clock gate"; exit 1; }
escaped=$(printf '%s' "$gate" | sed 's/\[/\\[/g; s/\]/\\]/g')
cp "$signoff_dir/report.json" "$work/enable/"
ln -s "$(readlink -f "$instances")" "$work/enable/power/instances.tsv"
grep -vF "::so::activity($escaped.ENA)" "$signoff_dir/activity/activity.tcl" > "$work/enable/activity/activity.tcl"
removed=$(( $(wc -l < "$signoff_dir/activity/activity.tcl") - $(wc -l < "$work/enable/activity/activity.tcl") ))
[ "$removed" -eq 1 ] || { echo "POWER BREAKDOWN TEST FAIL $removed activity lines removed for $gate.ENA, not 1"; exit 1; }
must_fail enable "an activity file without $gate.ENA" "$gate.ENA"

echo "POWER BREAKDOWN TEST PASS"
