#!/usr/bin/env bash
# The hold buffer count must fail on a netlist where one hold buffer's
# output is lost, on one where a hold buffer takes a barred delay cell, and
# below its own functional count, and pass on the netlist itself with the
# options that make gives it.
set -u
netlist=$1
work=$2
shift 2
mkdir -p "$work"

python3 scripts/hold_buffers.py "$@" "$netlist" > "$work/good.txt" || { echo "HOLD BUFFERS TEST FAIL the good netlist fails"; exit 1; }
first=$(grep -m1 -o ' hold[0-9]* (' "$netlist" | tr -d ' (')
[ -n "$first" ] || { echo "HOLD BUFFERS TEST FAIL no hold buffer in $netlist"; exit 1; }
awk -v name="$first" '$2 == name {cut = 1} cut && /\.Y\(/ {sub(/\.Y\([^)]*\)/, ".Y()"); cut = 0} {print}' "$netlist" > "$work/bad.v"
if python3 scripts/hold_buffers.py "$work/bad.v" > "$work/bad.txt"; then
  echo "HOLD BUFFERS TEST FAIL a netlist with $first cut off passes"
  exit 1
fi
grep "^HOLD BUFFERS FAIL" "$work/bad.txt"

master=$(awk -v name="$first" '$2 == name {print $1; exit}' "$netlist")
awk -v name="$first" -v master="$master" '$2 == name {sub(master, "HB1xp67_ASAP7_75t_R")} {print}' "$netlist" > "$work/barred.v"
if python3 scripts/hold_buffers.py "$@" "$work/barred.v" > "$work/barred.txt"; then
  echo "HOLD BUFFERS TEST FAIL a netlist with $first as HB1xp67 passes"
  exit 1
fi
grep "^HOLD BUFFERS FAIL" "$work/barred.txt"

functional=$(awk '$1 == "functional" && NF == 2 {print $2}' "$work/good.txt")
if python3 scripts/hold_buffers.py --functional-max $((functional - 1)) "$netlist" > "$work/over.txt"; then
  echo "HOLD BUFFERS TEST FAIL $functional functional buffers pass a bound of $((functional - 1))"
  exit 1
fi
grep "^HOLD BUFFERS FAIL" "$work/over.txt"
echo "HOLD BUFFERS TEST PASS"
