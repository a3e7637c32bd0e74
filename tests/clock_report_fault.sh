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

# DELAY CELLS IN THREE LANES
# Lane 2: the flop that takes lane2_valid gets its clock through an added
# HB4xp67, so its capture skew must fail. Lane 1: a FIFO entry flop, which
# is no capture flop, gets its clock through two, so only the insertion over
# the whole lane clock must fail and name that flop. Lane 3: lane3_data[5]
# reaches its capture flop through four, so the setup window must fail and
# name that port. Lane 0 is left alone and its figures must not change.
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
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

proc capture_flop {port} {
  global block
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Puts a chain of delay cells between an input pin and its net.
proc delay_pin {iterm count name} {
  global block delay_master
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $delay_master ${name}_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net_$index]
    $next setSigType [$net getSigType]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    set net $next
  }
  $iterm connect $net
}

set skewed [capture_flop lane2_valid]
set late [capture_flop lane3_data[5]]
set entry ""
foreach inst [$block getInsts] {
  if {[string first u_lane1.g_entry [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set entry $inst
    break
  }
}
if {$skewed eq "" || $late eq "" || $entry eq ""} {
  puts "a flop to delay was not found"
  exit 1
}

delay_pin [$skewed findITerm CLK] 1 fault_clock_delay
delay_pin [$entry findITerm CLK] 2 fault_entry_delay
delay_pin [$late findITerm D] 4 fault_data_delay
puts "skewed [$skewed getName]"
puts "entry [$entry getName]"
puts "late [$late getName]"
write_def $::env(OUT_DEF)
TCL
IN_DEF=$tree_def OUT_DEF=$work/delayed.def openroad -exit -no_init -no_splash -threads 1 \
  "$work/delay.tcl" >"$work/delay.log" 2>&1 || { tail -5 "$work/delay.log"; exit 1; }
grep '^skewed\|^entry\|^late' "$work/delay.log"
entry=$(sed -n 's/^entry //p' "$work/delay.log" | tr -d '\\')

run_report "$tree_def" "$work/tree" "$work/tree.log" 1 &
original=$!
status=0
run_report "$work/delayed.def" "$work/delayed" "$work/delayed.log" 1 || status=$?
wait "$original" || true
for log in tree delayed; do
  if ! grep -q '^CLOCK REPORT' "$work/$log.log" || ! grep -q '^LANE REPORT' "$work/$log/slow/lanes.txt"; then
    tail -20 "$work/$log.log"
    echo "clock_report did not finish on the $log layout" >&2
    exit 1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "clock_report passes a layout with delay cells in three lanes" >&2
  exit 1
fi

value_of() {
  sed -n "s/^$2 //p" "$1/slow/values.txt"
}

grows() {
  local before after
  before=$(value_of "$work/tree" "$1")
  after=$(value_of "$work/delayed" "$1")
  echo "$1 ${before:-none} ps before, ${after:-none} ps after"
  [ -n "$before" ] && [ -n "$after" ] && awk -v a="$after" -v b="$before" -v m="$2" 'BEGIN { exit !(a > b + m) }'
}

# LANE 2 CAPTURE SKEW
if ! grows lane2_clk.capture_skew_ps 0 || ! grep -q '^FAIL  lane2_clk/capture_skew' "$work/delayed.log"; then
  echo "clock_report did not fail on lane 2's capture skew" >&2
  exit 1
fi

# LANE 1 WHOLE CLOCK
if ! grows lane1_clk.tree_insertion_ps 30 ||
   ! grep -qF "FAIL  lane1_clk/tree_insertion" "$work/delayed.log" ||
   ! grep "^FAIL  lane1_clk/tree_insertion" "$work/delayed.log" | grep -qF "$entry/CLK" ||
   grep -q '^FAIL  lane1_clk/capture' "$work/delayed.log"; then
  echo "clock_report did not fail lane 1's insertion at the delayed FIFO entry $entry alone" >&2
  exit 1
fi

# LANE 3 WINDOW
if ! grep "^FAIL  lane3_clk/window_setup" "$work/delayed.log" | grep -qF "at lane3_data[5]," ||
   ! grep -q '^3 .*window_setup .*FAIL .*worst port lane3_data\[5\]$' "$work/delayed/slow/lanes.txt"; then
  echo "clock_report did not fail lane 3's setup window at lane3_data[5]" >&2
  exit 1
fi

# LANE 0 AND THE REST
grep '^lane0_clk\.' "$work/tree/slow/values.txt" >"$work/lane0.before"
grep '^lane0_clk\.' "$work/delayed/slow/values.txt" >"$work/lane0.after"
if ! cmp -s "$work/lane0.before" "$work/lane0.after"; then
  diff "$work/lane0.before" "$work/lane0.after" >&2 || true
  echo "lane 0's figures changed, though no delay cell was put there" >&2
  exit 1
fi
failed_items "$work/tree.log" >"$work/tree.items"
failed_items "$work/delayed.log" >"$work/delayed.items"
for item in $(comm -13 "$work/tree.items" "$work/delayed.items"); do
  case $item in
    lane2_clk/* | lane1_clk/tree_insertion | lane3_clk/window_setup) ;;
    *)
      echo "unexpected new failure $item" >&2
      exit 1
      ;;
  esac
done
grep -E '^FAIL  (lane2_clk/capture_skew|lane1_clk/tree_insertion|lane3_clk/window_setup)' "$work/delayed.log"
echo "clock_report caught the delay cells in lanes 1, 2 and 3 and left lane 0 alone"
