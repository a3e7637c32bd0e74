import argparse
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    with open(lyp) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
        words = name.split()
        names[source] = words[3] if len(words) > 3 else name.strip()
        names[source + "+"] = " ".join(words[3:])
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"GDS LAYERS FAIL {path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyp", required=True, help="layer properties file, for the layer names")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before_top.name != after_top.name:
        raise SystemExit(f"GDS LAYERS FAIL top cells differ: {before_top.name} and {after_top.name}")
    if before.dbu != after.dbu:
        raise SystemExit(f"GDS LAYERS FAIL database units differ: {before.dbu} and {after.dbu}")

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        raise SystemExit("GDS LAYERS FAIL no layers read")

    lines = [f"{'layer':>8} {'name':<24} {'before':>10} {'after':>10} {'xor_um2':>12}  verdict"]
    faults = []
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
            region.merged_semantics = True
            region.threads = args.threads
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        source = f"{layer}/{datatype}"
        name = names.get(source, "")
        full = names.get(source + "+", "")
        if difference.is_empty():
            verdict = "same"
        elif name in args.allowed:
            verdict = "changed"
            changed.append(source)
        else:
            verdict = "CHANGED, not allowed"
            faults.append(source)
        lines.append(f"{source:>8} {full:<24} {regions[0].count():>10} {regions[1].count():>10} {area:>12.4f}  {verdict}")

    summary = (f"GDS LAYERS {'FAIL' if faults else 'PASS'}: {len(keys)} layers compared, "
               f"{len(changed)} changed as allowed ({' '.join(changed) or 'none'}), "
               f"{len(faults)} changed outside {' '.join(args.allowed) or 'none'} ({' '.join(faults) or 'none'})")
    lines.append(summary)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
