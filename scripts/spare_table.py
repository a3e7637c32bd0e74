#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def read_tsv(path, columns):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows:
        raise Failure(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise Failure(f"{path} has no column {', '.join(missing)}")
    return rows


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                       for index, (item, width) in enumerate(zip(line, widths))) for line in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spare list of the views")
    parser.add_argument("--regions", required=True, help="group and region of each spare group, from the floorplan check")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--registers", required=True, help="registers.tsv of the power breakdown")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    Path(args.output).unlink(missing_ok=True)

    spares = list(csv.DictReader(Path(args.spares).open()))
    if not spares:
        raise Failure(f"{args.spares} lists no spare cell")
    region_of = {row["group"]: row["region"] for row in read_tsv(args.regions, ["group", "region"])}
    power = {row["instance"]: row for row in read_tsv(args.power, ["instance", "leakage_w", "total_w"])}
    clock = {row["instance"]: float(row["clock_internal_w"])
             for row in read_tsv(args.registers, ["instance", "clock_internal_w"])}
    sizes = cell_sizes(args.lef)

    # SUMS
    by_region = collections.defaultdict(lambda: collections.Counter())
    by_kind = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(set)
    for spare in spares:
        name, group, kind, master = spare["name"], spare["group"], spare["kind"], spare["master"]
        if group not in region_of:
            raise Failure(f"{group} has no region in {args.regions}")
        if name not in power:
            raise Failure(f"{name} has no power figure in {args.power}")
        if master not in sizes:
            raise Failure(f"{master} has no size in the LEF files")
        if kind == "flop" and name not in clock:
            raise Failure(f"{name} has no clock pin figure in {args.registers}")
        region = region_of[group]
        groups[region].add(group)
        figures = {"cells": 1, "area": sizes[master], "leakage": float(power[name]["leakage_w"]) * 1e6,
                   "clock": clock.get(name, 0.0) * 1e6, "total": float(power[name]["total_w"]) * 1e6}
        for key, value in figures.items():
            by_region[region][key] += value
            by_kind[kind][key] += value
        by_region[region][kind] += 1
        by_kind[kind]["master"] = master
    if set(region_of) != {spare["group"] for spare in spares}:
        raise Failure("the floorplan check and the spare list name different groups")

    # REPORT
    kinds = sorted(by_kind)
    out = [f"Spare cells of {args.spares}, power from {args.power}", ""]
    rows = []
    for region in sorted(by_region, key=lambda name: (name != "core", name)):
        entry = by_region[region]
        rows.append([region, len(groups[region]), entry["cells"], *[entry[kind] for kind in kinds],
                     f"{entry['area']:.2f}", f"{entry['leakage']:.3f}", f"{entry['clock']:.2f}", f"{entry['total']:.2f}"])
    total = collections.Counter()
    for entry in by_region.values():
        total.update(entry)
    rows.append(["total", sum(len(names) for names in groups.values()), total["cells"], *[total[kind] for kind in kinds],
                 f"{total['area']:.2f}", f"{total['leakage']:.3f}", f"{total['clock']:.2f}", f"{total['total']:.2f}"])
    out.append("SPARES BY REGION (area um2, power uW)")
    out.append(table(["region", "groups", "cells", *kinds, "area", "leakage", "clock pins", "total"], rows))
    out.append("")
    rows = [[kind, by_kind[kind]["master"], by_kind[kind]["cells"], f"{by_kind[kind]['area']:.2f}",
             f"{by_kind[kind]['leakage']:.3f}", f"{by_kind[kind]['clock']:.2f}", f"{by_kind[kind]['total']:.2f}"]
            for kind in kinds]
    out.append("SPARES BY KIND (area um2, power uW)")
    out.append(table(["kind", "master", "cells", "area", "leakage", "clock pins", "total"], rows))
    Path(args.output).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    print("SPARE TABLE PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"SPARE TABLE FAIL {failure}")
        sys.exit(1)
