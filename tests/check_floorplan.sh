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
