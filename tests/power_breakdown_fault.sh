#!/usr/bin/env bash
# The power breakdown must pass on the sign-off folder it was made from and
# fail on a copy whose instances file is cut off in the middle of a line.
set -u
signoff_dir=$1
tables=$2
work=$3
rm -rf "$work" && mkdir -p "$work/signoff/power"

breakdown() {
  python3 scripts/power_breakdown.py --signoff "$1" --tables "$tables" \
    --settings signoff/gfprx.limits.toml signoff/gfprx.toml \
    --clocks core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk -o "$2"
}

breakdown "$signoff_dir" "$work/good.txt" > "$work/good.log" ||
  { tail -1 "$work/good.log"; echo "POWER BREAKDOWN TEST FAIL the sign-off folder itself fails"; exit 1; }

cp "$signoff_dir/report.json" "$work/signoff/"
instances=$signoff_dir/power/instances.tsv
head -c $(($(stat -c %s "$instances") / 2)) "$instances" > "$work/signoff/power/instances.tsv"
if breakdown "$work/signoff" "$work/bad.txt" > "$work/bad.log"; then
  echo "POWER BREAKDOWN TEST FAIL a cut instances file passes"
  exit 1
fi
grep "^POWER BREAKDOWN FAIL" "$work/bad.log" || { echo "POWER BREAKDOWN TEST FAIL no failure message"; exit 1; }
[ ! -e "$work/bad.txt" ] || { echo "POWER BREAKDOWN TEST FAIL a report was left behind"; exit 1; }
echo "POWER BREAKDOWN TEST PASS"
