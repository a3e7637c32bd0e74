#!/usr/bin/env bash
# The hold buffer count must fail on a netlist where one hold buffer's
# output is lost, and pass on the netlist itself.
set -u
netlist=$1
work=$2
mkdir -p "$work"

python3 scripts/hold_buffers.py "$netlist" > "$work/good.txt" || { echo "HOLD BUFFERS TEST FAIL the good netlist fails"; exit 1; }
first=$(grep -m1 -o ' hold[0-9]* (' "$netlist" | tr -d ' (')
[ -n "$first" ] || { echo "HOLD BUFFERS TEST FAIL no hold buffer in $netlist"; exit 1; }
awk -v name="$first" '$2 == name {cut = 1} cut && /\.Y\(/ {sub(/\.Y\([^)]*\)/, ".Y()"); cut = 0} {print}' "$netlist" > "$work/bad.v"
if python3 scripts/hold_buffers.py "$work/bad.v" > "$work/bad.txt"; then
  echo "HOLD BUFFERS TEST FAIL a netlist with $first cut off passes"
  exit 1
fi
grep "^HOLD BUFFERS FAIL" "$work/bad.txt"
echo "HOLD BUFFERS TEST PASS"
