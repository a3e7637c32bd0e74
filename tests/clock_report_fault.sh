#!/usr/bin/env bash
set -euo pipefail

placed_def=$1
tree_def=${2:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Parasitics come from the placement in every run here, so that an edited
# copy and its original are timed alike.
unset SPEF

run_report() {
  CORNER=slow DEF=$1 REPORT_DIR=$2 openroad -exit -no_init -no_splash -threads "$4" \
    scripts/clock_report.tcl >"$3" 2>&1
}

failed_items() {
  sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' "$1" | sort
}

# LAYOUT WITHOUT CLOCK TREES
if run_report "$placed_def" "$work/placed" "$work/placed.log" 2; then
  echo "clock_report passes $placed_def, which has no clock tree" >&2
  exit 1
fi
if ! grep -q '^FAIL  core_clk/tree  no clock tree' "$work/placed.log" ||
   ! grep -q '^refused' "$work/placed.log" ||
   grep -q '^PASS  core_clk/' "$work/placed.log"; then
  tail -20 "$work/placed.log"
  echo "clock_report did not refuse $placed_def for its missing clock tree" >&2
  exit 1
fi
grep -E '^FAIL  core_clk/tree|^refused|^CLOCK REPORT' "$work/placed.log"
echo "clock_report refused the layout without clock trees"

if [ -z "$tree_def" ]; then
  echo "no layout with clock trees given, so the capture flop case was not run"
  exit 0
fi

# ONE CAPTURE FLOP BEHIND A DELAY CELL
# The flop that takes lane2_valid gets its clock through an added
# HB4xp67. Only lane 2's figures may change, and its capture skew must fail.
cat >"$work/delay.tcl" <<'TCL'
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set flop ""
set nets [list [[$block findBTerm lane2_valid] getNet]]
while {$flop eq "" && [llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      set flop $inst
    } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {$flop eq ""} {
  puts "no capture flop found for lane2_valid"
  exit 1
}

set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] fault_clock_delay]
lassign [$flop getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block fault_clock_delayed]
$delayed setSigType CLOCK
$clock_pin disconnect
$clock_pin connect $delayed
[$delay findITerm A] connect $clock_net
[$delay findITerm Y] connect $delayed
puts "delayed [$flop getName]"
write_def $::env(OUT_DEF)
TCL
IN_DEF=$tree_def OUT_DEF=$work/delayed.def openroad -exit -no_init -no_splash -threads 1 \
  "$work/delay.tcl" >"$work/delay.log" 2>&1 || { tail -5 "$work/delay.log"; exit 1; }
grep '^delayed' "$work/delay.log"

run_report "$tree_def" "$work/tree" "$work/tree.log" 1 &
original=$!
status=0
run_report "$work/delayed.def" "$work/delayed" "$work/delayed.log" 1 || status=$?
wait "$original" || true
for log in tree delayed; do
  if ! grep -q '^CLOCK REPORT' "$work/$log.log"; then
    tail -20 "$work/$log.log"
    echo "clock_report did not finish on the $log layout" >&2
    exit 1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "clock_report passes a lane 2 capture flop behind a delay cell" >&2
  exit 1
fi

skew_of() {
  sed -n 's/^lane2_clk.capture_skew_ps //p' "$1/slow/values.txt"
}

failed_items "$work/tree.log" >"$work/tree.items"
failed_items "$work/delayed.log" >"$work/delayed.items"
new_items=$(comm -13 "$work/tree.items" "$work/delayed.items" | tr '\n' ' ')
before=$(skew_of "$work/tree")
after=$(skew_of "$work/delayed")
echo "lane 2 capture skew ${before:-none} ps before, ${after:-none} ps after"
if ! grep -q '^FAIL  lane2_clk/capture_skew' "$work/delayed.log" ||
   [ -z "$before" ] || [ -z "$after" ] || ! awk -v a="$after" -v b="$before" 'BEGIN { exit !(a > b) }'; then
  echo "clock_report did not fail on lane 2's capture skew" >&2
  exit 1
fi
for item in $new_items; do
  if [[ $item != lane2_clk/* ]]; then
    echo "new failures: $new_items" >&2
    echo "the delay cell changed more than lane 2's figures" >&2
    exit 1
  fi
done
grep '^FAIL  lane2_clk/capture_skew' "$work/delayed.log"
echo "clock_report caught the lane 2 capture flop behind a delay cell"
