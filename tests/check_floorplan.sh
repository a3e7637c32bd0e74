#!/usr/bin/env bash
set -euo pipefail

placed_def=$1
floorplan_def=${2:-$1}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run_check() {
  FLOORPLAN_DEF=$floorplan_def DEF=$1 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl >"$2" 2>&1
}

failed_items() {
  sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' "$1" | sort
}

# PLACED DESIGN
# Its own verdict is the floorplan check's business. Here it only gives the
# items that already fail.
run_check "$placed_def" "$work/placed.log" || true
if ! grep -q '^FLOORPLAN ' "$work/placed.log"; then
  tail -20 "$work/placed.log"
  echo "check_floorplan did not finish on $placed_def" >&2
  exit 1
fi

# ONE BUFFER MACRO TURNED
# The east macro of a pair goes from MX (FS) to R0 (N). Its pins still face
# the channel, so exactly one more item must fail: its orientation.
python3 - "$placed_def" "$work/turned.def" "$work/turned.name" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'(-\s+(\S+)\s+fakeram_256x128\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FS(\s*;)')
match = pattern.search(text)
if not match:
    sys.exit("no fakeram_256x128 placed MX in " + sys.argv[1])
open(sys.argv[2], "w").write(text[:match.start()] + match.group(1) + "N" + match.group(3) + text[match.end():])
open(sys.argv[3], "w").write(match.group(2))
PY
turned=$(cat "$work/turned.name")

if run_check "$work/turned.def" "$work/turned.log"; then
  echo "check_floorplan passes a DEF with $turned turned to R0" >&2
  exit 1
fi
failed_items "$work/placed.log" >"$work/placed.items"
failed_items "$work/turned.log" >"$work/turned.items"
new_items=$(comm -13 "$work/placed.items" "$work/turned.items")
if [ "$new_items" != "macros/orient/$turned" ]; then
  echo "new failures: ${new_items:-none}" >&2
  echo "check_floorplan did not fail on exactly the orientation of $turned" >&2
  exit 1
fi
grep -F "FAIL  macros/orient/$turned " "$work/turned.log"
echo "check_floorplan caught $turned turned to R0"

# ONE SPARE MOVED
# One inverter of a spare group goes 30 um east, off its group's cluster.
# Exactly two more items must fail: the cluster check and the comparison
# with the floorplan.
python3 - "$placed_def" "$work/moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'(-\s+spare_g\d+_inv_1\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))')
matches = list(pattern.finditer(text))
if not matches:
    sys.exit("no spare inverter in " + sys.argv[1])
match = matches[len(matches) // 2]
moved = str(int(match.group(2)) + 30000)
open(sys.argv[2], "w").write(text[:match.start(2)] + moved + text[match.end(2):])
PY
if run_check "$work/moved.def" "$work/moved.log"; then
  echo "check_floorplan passes a DEF with a spare inverter moved off its group" >&2
  exit 1
fi
failed_items "$work/moved.log" >"$work/moved.items"
new_items=$(comm -13 "$work/placed.items" "$work/moved.items")
if [ "$new_items" != "$(printf 'spares/cluster\nspares/unchanged')" ]; then
  echo "new failures: ${new_items:-none}" >&2
  echo "check_floorplan did not fail on exactly the spare cluster and place" >&2
  exit 1
fi
grep "^FAIL  spares/cluster " "$work/moved.log"

# ONE SPARE GROUP REMOVED
# Every cell of one group goes, with its tie net and its flop's clock pin.
# The group count must fail, and nothing outside the spare and scan
# coverage items.
python3 - "$placed_def" "$work/removed.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
groups = sorted(set(re.findall(r'-\s+(spare_g\d+)_tie_1\s', text)))
if not groups:
    sys.exit("no spare group in " + sys.argv[1])
group = groups[len(groups) // 2]
components = re.compile(r'^\s*-\s+' + group + r'_\S+\s+[^;]*;\n', re.M)
text = components.sub('', text)
text = re.sub(r'^\s*-\s+' + group + r'_tie_lo\s[^;]*;\n', '', text, flags=re.M)
text = re.sub(r'\(\s*' + group + r'_\S+\s+\S+\s*\)', '', text)
def recount(section, text):
    start = re.search(r'^' + section + r'\s+(\d+)\s*;', text, re.M)
    body = text[start.end():text.index('END ' + section, start.end())]
    count = len(re.findall(r'^\s*-\s', body, re.M))
    return text[:start.start(1)] + str(count) + text[start.end(1):]
text = recount('COMPONENTS', text)
text = recount('NETS', text)
open(sys.argv[2], "w").write(text)
print(f"removed {group}")
PY
if run_check "$work/removed.def" "$work/removed.log"; then
  echo "check_floorplan passes a DEF with one spare group removed" >&2
  exit 1
fi
failed_items "$work/removed.log" >"$work/removed.items"
new_items=$(comm -13 "$work/placed.items" "$work/removed.items")
if ! grep -qx "spares/groups" <<<"$new_items" || grep -qvE "^(spares/.*|scan/coverage)$" <<<"$new_items"; then
  echo "new failures: ${new_items:-none}" >&2
  echo "check_floorplan did not fail on the spare group count alone" >&2
  exit 1
fi
grep "^FAIL  spares/" "$work/removed.log" | cut -c1-160
echo "check_floorplan caught a spare moved off its group and a group removed"

# ECO TABLE
# With ECO_TABLE set, the DEF is that of a metal-only change. A used input
# moved back to its tie net must fail exactly the table item, and an unused
# spare input moved onto a new net must fail the table and the spare rules.
[ -n "${ECO_TABLE:-}" ] || exit 0
python3 - "$placed_def" "$work/tied.def" "$work/joined.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
statement = re.compile(r'^\s*-\s+(\S+)\s[^;]*;', re.M)
connection = re.compile(r'\(\s*(spare_g\d+)_([a-z0-9]+_\d+)\s+(\w+)\s*\)')
nets = {match.group(1): match for match in statement.finditer(text) if match.group(1).startswith(("eco_", "spare_g"))}
new_nets = [name for name in nets if name.startswith("eco_")]
if not new_nets:
    sys.exit("no eco_ net in " + sys.argv[1])
used = {group + "_" + cell for name in new_nets for group, cell, pin in connection.findall(nets[name].group(0))}

def move(text, cell_pin, source, target):
    old = nets[source].group(0)
    cut = old.replace(cell_pin, "", 1)
    text = text.replace(old, cut, 1)
    head = re.search(r'^\s*-\s+' + re.escape(target) + r'\s', text, re.M)
    return text[:head.end()] + cell_pin + " " + text[head.end():]

# Used input back on its tie net
for name in sorted(new_nets):
    inputs = [found for found in connection.finditer(nets[name].group(0)) if found.group(3) not in ("Y", "QN")]
    if inputs:
        break
else:
    sys.exit("no spare input on an eco_ net")
found = inputs[0]
group = found.group(1)
open(sys.argv[2], "w").write(move(text, found.group(0), name, group + "_tie_lo"))
print(f"tied: {found.group(1)}_{found.group(2)}/{found.group(3)} from {name} to {group}_tie_lo")

# Unused spare input onto the same new net
tie = group + "_tie_lo"
spare = [other for other in connection.finditer(nets[tie].group(0))
         if other.group(1) + "_" + other.group(2) not in used and other.group(3) not in ("L", "SE", "SI")]
if not spare:
    sys.exit("no unused spare input on " + tie)
other = spare[0]
open(sys.argv[3], "w").write(move(text, other.group(0), tie, name))
print(f"joined: {other.group(1)}_{other.group(2)}/{other.group(3)} from {tie} to {name}")
PY

if run_check "$work/tied.def" "$work/tied.log"; then
  echo "check_floorplan passes a DEF with a used spare input back on its tie net" >&2
  exit 1
fi
failed_items "$work/tied.log" >"$work/tied.items"
new_items=$(comm -13 "$work/placed.items" "$work/tied.items")
if [ "$new_items" != "spares/eco_table" ]; then
  echo "new failures: ${new_items:-none}" >&2
  echo "check_floorplan did not fail on exactly the ECO table" >&2
  exit 1
fi
grep "^FAIL  spares/eco_table " "$work/tied.log" | cut -c1-300

if run_check "$work/joined.def" "$work/joined.log"; then
  echo "check_floorplan passes a DEF with an unused spare input on a new net" >&2
  exit 1
fi
failed_items "$work/joined.log" >"$work/joined.items"
new_items=$(comm -13 "$work/placed.items" "$work/joined.items")
if [ "$new_items" != "$(printf 'spares/cluster\nspares/eco_table')" ]; then
  echo "new failures: ${new_items:-none}" >&2
  echo "check_floorplan did not fail on exactly the ECO table and the spare rules" >&2
  exit 1
fi
grep "^FAIL  spares/" "$work/joined.log" | cut -c1-300
echo "check_floorplan caught a used input on its tie net and an unused spare on a new net"
