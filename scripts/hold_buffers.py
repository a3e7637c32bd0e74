#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    module = text.find("module ")
    header_end = text.find(");", module)
    ports = set(re.findall(r"\b(?:input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([\w$]+)", text))
    body = text[header_end + 2:]
    drivers = {}
    sinks = defaultdict(list)
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "assign", "endmodule"):
            continue
        cells[name] = master
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    return cells, drivers, sinks, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the flow's hold buffers")
    parser.add_argument("--functional-max", type=int, help="most functional hold buffers allowed")
    parser.add_argument("--barred", action="append", default=[], help="a cell name pattern that no instance may use")
    args = parser.parse_args()

    cells, drivers, sinks, ports = read_netlist(args.netlist)
    holds = {name for name in cells if re.fullmatch(re.escape(args.prefix) + r"\d+", name)}
    if not cells or not drivers:
        sys.exit("HOLD BUFFERS FAIL no cells read from %s" % args.netlist)
    out_of = {}
    for net, (driver, pin) in drivers.items():
        if driver in holds:
            out_of[driver] = net
    input_of = {}
    for net, loads in sinks.items():
        for name, pin in loads:
            if name in holds and pin == "A":
                input_of[name] = net

    # A chain of hold buffers counts once per path: only heads of chains are
    # classed, and each chain's buffers are counted with its class.
    classes = defaultdict(int)
    unread = []
    for name in sorted(holds):
        if name not in out_of or name not in input_of:
            unread.append(name)
            continue
        source = input_of[name]
        driver = drivers.get(source)
        if driver and driver[0] in holds:
            continue
        chain = 0
        pending = [name]
        endpoints = set()
        while pending:
            buffer = pending.pop()
            chain += 1
            for load, pin in sinks.get(out_of.get(buffer), []):
                if load in holds:
                    pending.append(load)
                elif cells[load].startswith("SDF") and pin == "SI":
                    endpoints.add("scan")
                else:
                    endpoints.add("functional")
        if source in ports or driver is None:
            kind = "port input"
        elif endpoints == {"scan"}:
            kind = "scan shift, QN to SI"
        elif endpoints == {"functional"}:
            kind = "functional"
        elif endpoints:
            kind = "shared by a functional and a scan path"
        else:
            kind = "drives nothing"
        classes[kind] += chain

    total = sum(classes.values())
    for kind in ("scan shift, QN to SI", "functional", "shared by a functional and a scan path", "port input",
                 "drives nothing"):
        print("%-40s %6d" % (kind, classes[kind]))
    print("%-40s %6d" % ("total", total))
    if unread or total != len(holds):
        print("HOLD BUFFERS FAIL %d of %d buffers not classed: %s" % (len(holds) - total, len(holds),
                                                                      " ".join(unread[:5])))
        sys.exit(1)
    if not holds:
        print("HOLD BUFFERS FAIL no cell named %sN in %s" % (args.prefix, args.netlist))
        sys.exit(1)
    failed = False
    if args.functional_max is not None:
        print("%-40s %6d" % ("functional allowed", args.functional_max))
        if classes["functional"] > args.functional_max:
            print("HOLD BUFFERS FAIL %d functional hold buffers, above %d" % (classes["functional"],
                                                                             args.functional_max))
            failed = True
    barred = defaultdict(int)
    for master in cells.values():
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.barred):
            barred[master] += 1
    if args.barred:
        print("%-40s %6d  (%s)" % ("cells of barred masters", sum(barred.values()), " ".join(args.barred)))
    if barred:
        print("HOLD BUFFERS FAIL barred masters in use: %s" % ", ".join(
            "%d %s" % (count, master) for master, count in sorted(barred.items())))
        failed = True
    if failed:
        sys.exit(1)
    print("HOLD BUFFERS PASS %d buffers classed" % total)


if __name__ == "__main__":
    main()
