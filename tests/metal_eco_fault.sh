#!/usr/bin/env bash
set -euo pipefail

start=$1
work=$2
table=${3:-tests/cases/metal_eco_table.tcl}
top=${TOP:-gfprx}
: "${PNR:?PNR must give the place and route command}"
for file in "$start/$top.odb" "$start/$top.def" "$table"; do
  [ -f "$file" ] || { echo "METAL ECO TEST FAIL $file not found" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# $1 folder, $2 table, $3 script, $4 log; further words are settings
run_stage() {
  local folder=$1 eco_table=$2 script=$3 log=$4
  shift 4
  env ECO_TABLE="$eco_table" ECO_REPORT="$folder/eco.txt" ECO_NETS="$folder/nets.txt" \
    ECO_PATCHED_DB="$folder/patched.odb" ECO_WIRES="$folder/wires.txt" ECO_DRC="$folder/route_drc.rpt" "$@" \
    $PNR "$script" >"$folder/$log" 2>&1
}

# TEST TABLE
# Edit, held-wire route and splice must pass, with no router marker
# outside a branch's own wiring and no violation in the joined layout.
good=$work/good
mkdir -p "$good"
run_stage "$good" "$table" flow/metal_eco.tcl edit.log STAGE_DB="$start/$top.odb" ECO_DB="$good/patched.odb" ||
  { tail -5 "$good/edit.log"; echo "METAL ECO TEST FAIL the edit refused $table" >&2; exit 1; }
run_stage "$good" "$table" flow/metal_eco_route.tcl route.log ||
  { tail -5 "$good/route.log"; echo "METAL ECO TEST FAIL the held-wire route failed" >&2; exit 1; }
run_stage "$good" "$table" flow/metal_eco_splice.tcl splice.log ECO_DB="$good/$top.odb" ECO_CHECK="$good/drc.rpt" ||
  { tail -5 "$good/splice.log"; echo "METAL ECO TEST FAIL the splice failed" >&2; exit 1; }
if ! grep -q "^routing: 0 router markers$" "$good/eco.txt" ||
   ! grep -q "^check_drc on the joined layout: 0 violations$" "$good/eco.txt"; then
  cat "$good/eco.txt"
  echo "METAL ECO TEST FAIL router markers or DRC violations" >&2
  exit 1
fi
grep -E "^table nets|^held as special|^router markers|^routing|^check_drc|^eco:" "$good/eco.txt"

# WIRING AGAINST THE START
# Every net outside the table keeps its wiring element for element, and
# cells, pins and power wiring stay as they are. A table net routed whole
# is on M2 and M3 alone, with vias no higher than V2. A branched net keeps
# every old element and adds only such elements.
cat >"$work/compare_wiring.py" <<'PY'
import collections
import re
import sys

start_def, eco_def, nets_file = sys.argv[1:4]
allowed_layers = {"M2", "M3"}
allowed_via_layers = {"M1", "M2", "M3"}


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
        if not match:
            sys.exit(f"WIRING FAIL no {name} section in {path}")
        found[name] = match.group(1)
    return found


def via_layers(vias_text):
    layers = {}
    for statement in re.findall(r"^\s*-\s+(\S+)(.*?);", vias_text, re.M | re.S):
        name, body = statement
        listed = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if listed:
            layers[name] = {listed.group(1), listed.group(2)}
        else:
            layers[name] = {layer for layer in re.findall(r"\+ RECT (\S+)", body) if layer.startswith("M")}
    return layers


def tech_via(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    return {"M" + match.group(1), "M" + match.group(2)} if match else None


def elements(body, vias):
    found = collections.Counter()
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    routing = False
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routing = True
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "+":
            routing = False
            index += 1
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else values[0]
            y = previous[1] if values[1] == "*" else values[1]
            point = (x, y, values[2] if len(values) > 2 else "")
            if previous is not None:
                found[("wire", layer) + tuple(sorted([previous, point]))] += 1
            previous = point
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            found[("rect", layer, previous, tuple(tokens[index + 2:end]))] += 1
            index = end + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            previous = (tokens[index + 2], tokens[index + 3], "")
            index = end + 1
        else:
            metals = vias.get(token) or tech_via(token)
            if metals is None:
                sys.exit(f"WIRING FAIL via {token} has no known layers")
            found[("via", token, previous, tuple(sorted(metals)))] += 1
            others = metals - {layer}
            layer = others.pop() if len(others) == 1 else layer
            index += 1
    return found


def allowed(element):
    if element[0] == "via":
        return set(element[3]) <= allowed_via_layers
    return element[1] in allowed_layers


def nets(section, vias):
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s(.*?);\s*$", section, re.M | re.S):
        found[match.group(1)] = elements(match.group(2), vias)
    return found


before = sections(start_def)
after = sections(eco_def)
faults = []
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    if before[name] != after[name]:
        faults.append(f"{name} differ")
before_nets = nets(before["NETS"], via_layers(before["VIAS"]))
after_nets = nets(after["NETS"], via_layers(after["VIAS"]))

modes = {}
for line in open(nets_file).read().split("\n"):
    if line.strip():
        name, mode = line.split()[:2]
        modes[name.replace("{", "").replace("}", "")] = mode
if not modes:
    sys.exit(f"WIRING FAIL no table net in {nets_file}")

kept = 0
for name, wiring in before_nets.items():
    if name not in after_nets:
        faults.append(f"{name} is gone")
    elif name not in modes:
        if after_nets[name] != wiring:
            faults.append(f"{name} changed wiring outside the table")
        else:
            kept += 1
for name in after_nets:
    if name not in before_nets and name not in modes:
        faults.append(f"{name} is new and not in the table")

for name, mode in sorted(modes.items()):
    if name not in after_nets or not after_nets[name]:
        faults.append(f"{name} has no wiring")
        continue
    wiring = after_nets[name]
    added = wiring
    if mode == "branch":
        old = before_nets.get(name, collections.Counter())
        lost = old - wiring
        if lost:
            faults.append(f"{name} lost {sum(lost.values())} old elements")
        added = wiring - old
    outside = [element for element in added if not allowed(element)]
    if outside:
        faults.append(f"{name} ({mode}) has {len(outside)} new elements off M2 and M3, first {outside[0]}")
    print(f"table net {name}: {mode}, {sum(added.values())} new elements on M2 and M3")

print(f"WIRING {'FAIL' if faults else 'PASS'}: {kept} nets outside the table kept their wiring, "
      f"{len(modes)} table nets, {len(faults)} faults {faults[:4]}")
sys.exit(1 if faults else 0)
PY
python3 "$work/compare_wiring.py" "$start/$top.def" "$good/$top.def" "$good/nets.txt" ||
  { echo "METAL ECO TEST FAIL the ECO changed more than the table's nets" >&2; exit 1; }

# The comparison itself must fail on a net outside the table whose wiring
# moved, and on a table net that gains an M4 wire.
python3 - "$good/$top.def" "$good/nets.txt" "$work/moved.def" "$work/upper.def" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
modes = dict(line.replace("{", "").replace("}", "").split()[:2] for line in open(sys.argv[2]) if line.strip())
nets = text.index("\nNETS ")
for match in re.compile(r"^\s*-\s+(\S+)\s[^;]*?\+ ROUTED M[23] \( (\d+) ", re.M).finditer(text, nets):
    if match.group(1) not in modes:
        break
moved = text[:match.start(2)] + str(int(match.group(2)) + 36) + text[match.end(2):]
open(sys.argv[3], "w").write(moved)
print(f"moved: {match.group(1)} by 36 nm")

name = next(name for name, mode in sorted(modes.items()) if mode == "route")
head = re.compile(r"^\s*-\s+" + re.escape(name) + r"\s[^;]*?\+ ROUTED ", re.M).search(text, nets)
upper = text[:head.end()] + "M4 ( 1000 1000 ) ( 2000 * )\n      NEW " + text[head.end():]
open(sys.argv[4], "w").write(upper)
print(f"upper: {name} with an M4 wire")
PY
for case in moved upper; do
  if python3 "$work/compare_wiring.py" "$start/$top.def" "$work/$case.def" "$good/nets.txt" >"$work/$case.log" 2>&1; then
    cat "$work/$case.log"
    echo "METAL ECO TEST FAIL the wiring comparison passes the $case case" >&2
    exit 1
  fi
  grep "^WIRING FAIL" "$work/$case.log" | cut -c1-300
done
rm -f "$work/moved.def" "$work/upper.def"

# BAD TABLES
# A spare that is not in the database, and a functional net query that
# finds nothing, must each stop the edit with ECO FAIL before it writes.
python3 - "$table" "$work" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
cells = text.index("set eco_cells")
spare = re.compile(r"\{(spare_g\d+_[a-z0-9]+_\d+)\s").search(text, cells)
if not spare:
    sys.exit("no spare cell row in " + sys.argv[1])
missing = spare.group(1) + "_missing"
open(sys.argv[2] + "/missing_spare.tcl", "w").write(text[:spare.start(1)] + missing + text[spare.end(1):])
open(sys.argv[2] + "/missing_spare.name", "w").write(missing)

nets = text.index("set eco_nets")
query = re.compile(r"\{(qn|inverted_qn|named)\s+([^\s}]+)").search(text, nets)
if not query or query.start() > cells:
    sys.exit("no functional net query in " + sys.argv[1])
nothing = "u_none.no_such_object"
open(sys.argv[2] + "/missing_net.tcl", "w").write(text[:query.start(2)] + nothing + text[query.end(2):])
open(sys.argv[2] + "/missing_net.name", "w").write(nothing)
PY
for case in missing_spare missing_net; do
  bad=$work/$case
  mkdir -p "$bad"
  name=$(cat "$work/$case.name")
  if run_stage "$bad" "$work/$case.tcl" flow/metal_eco.tcl edit.log STAGE_DB="$start/$top.odb" ECO_DB="$bad/patched.odb"; then
    echo "METAL ECO TEST FAIL the edit accepts a table with $name" >&2
    exit 1
  fi
  if ! grep -q "^ECO FAIL .*$name" "$bad/edit.log" || [ -e "$bad/patched.odb" ]; then
    tail -5 "$bad/edit.log"
    echo "METAL ECO TEST FAIL the edit did not refuse $name by its own check" >&2
    exit 1
  fi
  grep "^ECO FAIL" "$bad/edit.log"
done
rm -f "$good/patched.odb"
echo "METAL ECO TEST PASS: $table routed on M2 and M3 with every other net held, a missing spare and a query that finds nothing refused"
