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
