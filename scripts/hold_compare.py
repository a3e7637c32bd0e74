#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

from hold_buffers import read_netlist

STAGES = ("cts", "grt", "eco")


def hold_names(path):
    with open(path) as source:
        return set(re.findall(r"\bhold\d+\b", source.read()))


def unit_of(inst):
    parts = inst.lstrip("\\").split(".")[:-1]
    last = max((index for index, part in enumerate(parts) if part.startswith("u_")), default=-1)
    return ".".join(parts[:last + 1]) or "top"


# Functional chains as hold_buffers.py classes them: {pin: buffers from its
# driver} and {unit: buffers by the stage that inserted them}.
def functional_endpoints(build):
    cells, drivers, sinks, ports = read_netlist(os.path.join(build, "final/gfprx.v"))
    after_tree = hold_names(os.path.join(build, "cts/gfprx.v"))
    after_route = hold_names(os.path.join(build, "grt/gfprx.v"))
    holds = {name for name in cells if re.fullmatch(r"hold\d+", name)}
    out_of = {driver: net for net, (driver, pin) in drivers.items() if driver in holds}
    input_of = {name: net for net, loads in sinks.items() for name, pin in loads if name in holds and pin == "A"}

    endpoints = {}
    units = defaultdict(Counter)
    for head in sorted(holds):
        source = input_of.get(head)
        driver = drivers.get(source)
        if source is None or source in ports or driver is None or driver[0] in holds:
            continue
        buffers = []
        loads = []
        pending = [(head, 1)]
        while pending:
            buffer, depth = pending.pop()
            buffers.append(buffer)
            for load, pin in sinks.get(out_of.get(buffer), []):
                if load in holds:
                    pending.append((load, depth + 1))
                else:
                    loads.append((load, pin, depth))
        if not loads or any(cells[load].startswith("SDF") and pin == "SI" for load, pin, depth in loads):
            continue
        for load, pin, depth in loads:
            name = load.lstrip("\\") + "/" + pin
            endpoints[name] = max(depth, endpoints.get(name, 0))
        unit = unit_of(loads[0][0])
        for buffer in buffers:
            stage = "cts" if buffer in after_tree else ("grt" if buffer in after_route else "eco")
            units[unit][stage] += 1
    return endpoints, units


# {sink: (buffers from the pin, leaf cell)} over core_clk, through clock gates.
def core_tree(build):
    cells, drivers, sinks, ports = read_netlist(os.path.join(build, "final/gfprx.v"))
    out_net = {(driver, pin): net for net, (driver, pin) in drivers.items()}
    found = {}
    buffers = set()
    pending = [("core_clk", 0, "core_clk")]
    while pending:
        net, depth, driver = pending.pop()
        for inst, pin in sinks.get(net, []):
            master = cells[inst]
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                buffers.add(inst)
                pending.append((out_net[(inst, "Y")], depth + 1, inst))
            elif master.startswith("ICG") and pin == "CLK" and (inst, "GCLK") in out_net:
                pending.append((out_net[(inst, "GCLK")], depth, driver))
            elif pin in ("CLK", "CLKN"):
                found[inst.lstrip("\\")] = (depth, driver)
    return found, buffers


def flop_places(build):
    places = {}
    with open(os.path.join(build, "final/gfprx.def")) as source:
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+((?:SDF|DFF)\S*).*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return places


def run_timer(build, endpoint_file, out):
    environment = dict(os.environ, DEF=os.path.join(build, "final/gfprx.def"),
                       SDC=os.path.join(build, "final/gfprx.sdc"),
                       SPEF_SLOW=os.path.join(build, "views/gfprx_slow.spef"),
                       SPEF_FAST=os.path.join(build, "views/gfprx_fast.spef"),
                       ENDPOINTS=endpoint_file, OUT=out)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_paths.tcl")
    log = open(out + ".log", "w")
    return subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                            env=environment, stdout=log, stderr=subprocess.STDOUT)


def read_paths(path):
    with open(path) as source:
        return {row["endpoint"]: row for row in csv.DictReader(source, delimiter="\t")}


def figures(row):
    launch_path = row["launch_path"].split(",")
    capture_path = row["capture_path"].split(",")
    common = 0
    for launch_cell, capture_cell in zip(launch_path, capture_path):
        if launch_cell != capture_cell:
            break
        common += 1
    hold_delay = float(row["hold_delay"])
    return {
        "launch": float(row["launch"]),
        "capture": float(row["capture"]),
        "skew": float(row["capture"]) - float(row["launch"]),
        "credit": -float(row["crpr"]),
        "data": float(row["data"]) - hold_delay,
        "bare": float(row["slack"]) - hold_delay,
        "hold_delay": hold_delay,
        "uncommon": len(capture_path) - common,
        "same_leaf": launch_path[-1] == capture_path[-1],
        "spare_leaf": row["leaf_spares"] not in ("", "0"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="build folder of the earlier run")
    parser.add_argument("after", help="build folder of the later run")
    parser.add_argument("--names", nargs=2, default=("before", "after"), help="run names for the tables")
    parser.add_argument("--work", required=True, help="folder for the endpoint list and path tables")
    parser.add_argument("--reuse", action="store_true", help="read path tables already in --work")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    first, second = args.names

    # HOLD BUFFERS BY UNIT AND STAGE
    before_ends, before_units = functional_endpoints(args.before)
    after_ends, after_units = functional_endpoints(args.after)
    print("Functional hold buffers by unit (stage: after the tree, after global route, ECO)")
    print("%-28s %18s %18s %7s" % ("unit", first, second, "change"))
    rows = []
    for unit in sorted(set(before_units) | set(after_units)):
        old, new = before_units[unit], after_units[unit]
        rows.append((sum(new.values()) - sum(old.values()), unit, old, new))
    for change, unit, old, new in sorted(rows, key=lambda row: (row[0], row[1])):
        text = ["%4d (%s)" % (sum(counts.values()), "/".join(str(counts[stage]) for stage in STAGES))
                for counts in (old, new)]
        print("%-28s %18s %18s %+7d" % (unit, text[0], text[1], change))
    totals = [Counter(), Counter()]
    for index, units in enumerate((before_units, after_units)):
        for counts in units.values():
            totals[index].update(counts)
    print("%-28s %18s %18s %+7d" % ("total", *["%4d (%s)" % (sum(total.values()), "/".join(
        str(total[stage]) for stage in STAGES)) for total in totals], sum(totals[1].values()) - sum(totals[0].values())))

    # WORST HOLD PATHS AT FF
    endpoint_file = os.path.join(args.work, "endpoints.txt")
    with open(endpoint_file, "w") as listing:
        listing.write("\n".join(sorted(set(before_ends) | set(after_ends))) + "\n")
    tables = [os.path.join(args.work, name + ".tsv") for name in args.names]
    if not args.reuse:
        jobs = [run_timer(build, endpoint_file, table) for build, table in zip((args.before, args.after), tables)]
        if any(job.wait() for job in jobs):
            sys.exit("HOLD COMPARE FAIL the timer stopped, see %s.log" % tables[0])
    before_paths, after_paths = read_paths(tables[0]), read_paths(tables[1])

    # Paths from input ports are left out: their budgets follow the flow's
    # port constraints, not the tree.
    groups = defaultdict(list)
    for name in sorted(set(before_ends) | set(after_ends)):
        rows = (before_paths.get(name), after_paths.get(name))
        if any(row is None or row["startpoint"] in ("missing", "unconstrained") or not row["launch"] for row in rows):
            groups["unread"].append(name)
            continue
        if any(row["start_kind"] == "port" for row in rows):
            groups["port"].append(name)
            continue
        old, new = before_ends.get(name, 0), after_ends.get(name, 0)
        group = "gained" if new > old else ("lost" if new < old else "unchanged")
        pair = (figures(rows[0]), figures(rows[1]))
        pair[1]["same_start"] = rows[0]["startpoint"] == rows[1]["startpoint"]
        pair[0]["same_start"] = pair[1]["same_start"]
        groups[group].append(pair)

    print()
    print("Buffered functional endpoints: %s" % ", ".join(
        "%s %d" % (group, len(groups[group])) for group in ("gained", "lost", "unchanged", "port", "unread")))
    print("Worst FF hold path to each endpoint, medians in ps; bare slack and data leave out the hold buffers")
    print("%-10s %26s %26s" % ("", "gained", "lost"))
    print("%-10s %26s %26s" % ("figure", *["%8s %8s %8s" % (first, second, "change")] * 2))
    for key in ("launch", "capture", "skew", "credit", "data", "bare", "uncommon"):
        cells = []
        for group in ("gained", "lost"):
            pairs = groups[group]
            old = statistics.median(pair[0][key] for pair in pairs)
            new = statistics.median(pair[1][key] for pair in pairs)
            change = statistics.median(pair[1][key] - pair[0][key] for pair in pairs)
            cells.append("%8.1f %8.1f %+8.1f" % (old, new, change))
        print("%-10s %26s %26s" % (key, *cells))
    for key in ("same_leaf", "spare_leaf", "same_start"):
        cells = ["%8d %8d %8s" % (sum(pair[0][key] for pair in groups[group]), sum(pair[1][key] for pair in groups[group]), "")
                 for group in ("gained", "lost")]
        print("%-10s %26s %26s" % (key, *cells))

    # CORE_CLK TREE
    print()
    print("core_clk tree")
    for name, build in zip(args.names, (args.before, args.after)):
        sinks, buffers = core_tree(build)
        depths = Counter(depth for depth, driver in sinks.values())
        spares = [driver for inst, (depth, driver) in sinks.items() if inst.startswith("spare_")]
        spare_leaves = set(spares)
        shared = sum(1 for inst, (depth, driver) in sinks.items()
                     if driver in spare_leaves and not inst.startswith("spare_"))
        print("%s: %d sinks, %d buffers, depth %s; %d spare flops on %d leaves with %d other sinks" % (
            name, len(sinks), len(buffers), " ".join("%d:%d" % item for item in sorted(depths.items())),
            len(spares), len(spare_leaves), shared))
    # Flops common to both runs, Manhattan distance in um.
    before_places, after_places = flop_places(args.before), flop_places(args.after)
    moves = sorted((abs(x - after_places[name][0]) + abs(y - after_places[name][1])) / 1000.0
                   for name, (x, y) in before_places.items() if name in after_places)
    print("flops moved from %s to %s: %d flops, median %.1f um, 90%% within %.1f um" % (
        first, second, len(moves), statistics.median(moves), moves[int(0.9 * len(moves))]))
    print("HOLD COMPARE DONE")


if __name__ == "__main__":
    main()
