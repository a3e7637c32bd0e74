#!/usr/bin/env bash
set -euo pipefail

gds=$1
lyp=$2
work=$3
python=${PYTHON_EXE:-python3}
allowed=(V1 M2 V2 M3)
for file in "$gds" "$lyp"; do
  [ -f "$file" ] || { echo "GDS LAYERS TEST FAIL $file not found" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

compare() {
  "$python" scripts/gds_layers.py --before "$gds" --after "$1" --lyp "$lyp" --allowed "${allowed[@]}" \
    --threads 4 -o "$work/$2.txt" >"$work/$2.log" 2>&1
}

# SAME GDS
if ! compare "$gds" same; then
  tail -5 "$work/same.log"
  echo "GDS LAYERS TEST FAIL the comparison fails $gds against itself" >&2
  exit 1
fi
grep "^GDS LAYERS PASS: .* 0 changed as allowed (none), 0 changed outside" "$work/same.log" ||
  { tail -5 "$work/same.log"; echo "GDS LAYERS TEST FAIL no clean pass of $gds against itself" >&2; exit 1; }

# ALTERED COPIES
# One copy gains a 0.2 um square on M4 drawing, where no M4 shape covers it,
# and another has its top cell renamed.
"$python" - "$gds" "$lyp" "$work" <<'PY'
import sys

import klayout.db as db

sys.path.insert(0, "scripts")
from gds_layers import layer_names

gds, lyp, work = sys.argv[1:4]
source = next(source for source, name in layer_names(lyp).items() if name == "M4 drawing")
layer, datatype = (int(value) for value in source.rstrip("+").split("/"))
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"no M4 drawing layer {source} in {gds}")

box = None
bounds = top.dbbox()
steps = 50
for row in range(1, steps):
    for column in range(1, steps):
        x = bounds.left + bounds.width() * column / steps
        y = bounds.bottom + bounds.height() * row / steps
        candidate = db.DBox(x, y, x + 0.2, y + 0.2).to_itype(layout.dbu)
        if db.Region(top.begin_shapes_rec_touching(index, candidate)).is_empty():
            box = candidate
            break
    if box:
        break
if box is None:
    sys.exit(f"no free spot on M4 in {gds}")
shape = top.shapes(index).insert(box)
layout.write(f"{work}/m4_added.gds")
print(f"m4_added: {source.rstrip('+')} box at {box.to_dtype(layout.dbu)} um in {top.name}")
open(f"{work}/m4_layer.txt", "w").write(source.rstrip("+"))

top.shapes(index).erase(shape)
renamed = top.name + "_renamed"
top.name = renamed
layout.write(f"{work}/top_renamed.gds")
print(f"top_renamed: {renamed}")
PY

# ONE SHAPE ON M4
if compare "$work/m4_added.gds" m4_added; then
  echo "GDS LAYERS TEST FAIL the comparison passes one added M4 shape" >&2
  exit 1
fi
if ! grep -qF "1 changed outside ${allowed[*]} ($(cat "$work/m4_layer.txt"))" "$work/m4_added.log" ||
   ! grep -q "^GDS LAYERS FAIL: .* 0 changed as allowed (none)" "$work/m4_added.log"; then
  tail -5 "$work/m4_added.log"
  echo "GDS LAYERS TEST FAIL the comparison did not name M4 drawing alone" >&2
  exit 1
fi
grep "CHANGED, not allowed\|^GDS LAYERS" "$work/m4_added.log"

# TOP CELL RENAMED
if compare "$work/top_renamed.gds" top_renamed; then
  echo "GDS LAYERS TEST FAIL the comparison passes a renamed top cell" >&2
  exit 1
fi
if ! grep -q "^GDS LAYERS FAIL top cells differ" "$work/top_renamed.log"; then
  tail -5 "$work/top_renamed.log"
  echo "GDS LAYERS TEST FAIL the comparison did not refuse the renamed top cell" >&2
  exit 1
fi
grep "^GDS LAYERS FAIL" "$work/top_renamed.log"
rm -f "$work/m4_added.gds" "$work/top_renamed.gds"
echo "GDS LAYERS TEST PASS: $gds passes against itself, one M4 shape and a renamed top cell fail"
