#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_COLUMNS = INSTANCE_COLUMNS + ["clock_internal_w"]
PIN_COLUMNS = ["instance", "cell", "kind", "pin", "direction", "net"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# CELL NAMES
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT (_L)", "R": "RVT (_R)", "SL": "SLVT (_SL)"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^(TIEHI|TIELO)")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
STATE = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")

# INSTANCE NAMES
# Repair names each hold buffer holdN, whether a buffer or a delay cell
# (HB). Other cells that the flow adds have
# no unit prefix and are named after their step.
HOLD = re.compile(r"^hold\d+$")
FLOW_CELL = re.compile(r"^(hold|rebuffer|remap|load_slew|input|output|scan_in_buffer|scan_out_buffer)\d+$"
                       r"|^clkbuf_|^lane\d_clk_(root|leaf)\d+$|_clock\d+$")
PHYSICAL_NAME = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
BANK = re.compile(r"^g_bank\[\d+\]$")
SPARE = re.compile(r"^spare_g\d+_")
COMBINATIONAL = ["synthesized logic", "logic added by the flow", "hold buffers", "tie cells", "tap, fill and decap cells",
                 "spare gates and tie cells"]
REGISTER_KINDS = ["gated registers, clock pins", "gated registers, data and leakage",
                  "free registers, clock pins", "free registers, data and leakage"]
SPARE_FLOP_KINDS = ["spare flops, clock pins", "spare flops, data and leakage"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def read_table(path, columns, numeric=()):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise Failure(f"{path} has no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        for column in numeric:
            try:
                row[column] = float(row[column])
            except ValueError:
                raise Failure(f"{path} line {number}: {column} '{row[column]}' is not a number")
        rows.append(row)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def macro_additions(paths):
    added = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing file {path}")
        try:
            settings = tomllib.loads(Path(path).read_text())
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path} cannot be read: {error}")
        added.update(settings.get("power", {}).get("macro_mw", {}))
    return added


def read_activity(path):
    # Each pin's transitions per second and fraction of time high, keyed by
    # instance.pin or port, with Tcl's backslashes taken out.
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure(f"{path} line {number} cannot be read")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Failure(f"{path} line {number}: '{match.group(2)} {match.group(3)}' is not a rate and a duty")
        if rate < 0 or not 0 <= duty <= 1:
            raise Failure(f"{path} line {number}: rate {rate:g} or duty {duty:g} out of range")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def pin_activity(activity, pin, what):
    if pin not in activity:
        raise Failure(f"the activity file has no figures for {pin}, {what}")
    return activity[pin]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name):
    head = name.split(".")[0]
    return "g_bank[*]" if BANK.match(head) else head


class Netlist:
    def __init__(self, rows):
        self.cell = {}
        self.kind = {}
        self.outputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.ports = set()
        for row in rows:
            name, net = row["instance"], row["net"]
            if row["kind"] == "PORT":
                if row["direction"] != "input":
                    self.ports.add(net)
                continue
            self.cell[name] = row["cell"]
            self.kind[name] = row["kind"]
            if not row["pin"]:
                continue
            if row["direction"] == "output":
                self.outputs[name].append(net)
            else:
                self.loads[net].append((name, row["pin"]))

    def trace_clock(self, port):
        # Buffers, inverters and clock gates from the port to the register
        # and macro clock pins. Each cell and each pin at the end of the
        # tree keeps the nearest clock gate above it, or None.
        network = {}
        sinks = {}
        nets = [(port, None)]
        seen = set()
        while nets:
            net, gate = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cell[name]
                if CLOCK_BUFFER.match(cell) and pin == "A":
                    network[name] = ("buffer", gate)
                    below = gate
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    network[name] = ("gate", gate)
                    below = name
                else:
                    sinks[(name, pin)] = gate
                    continue
                nets.extend((output, below) for output in self.outputs[name])
        return network, sinks


def assign_units(netlist, names):
    # A cell that the flow added belongs to the unit that its outputs reach,
    # through any further added cells. One that reaches several units is
    # shared, and one that reaches only ports belongs to the top level.
    reached = {}

    def reach(name, path):
        if name in reached:
            return reached[name]
        found = set()
        path.add(name)
        for net in netlist.outputs[name]:
            if net in netlist.ports:
                found.add("gfprx")
            for load, _ in netlist.loads.get(net, []):
                if load in path:
                    continue
                if FLOW_CELL.search(load):
                    found |= reach(load, path)
                else:
                    found.add(unit_of(load) if "." in load else "gfprx")
        path.discard(name)
        reached[name] = found
        return found

    units = {}
    for name in names:
        if PHYSICAL_NAME.match(name):
            units[name] = "tap, fill and decap"
        elif SPARE.match(name):
            units[name] = "spare cells"
        elif "." in name:
            units[name] = unit_of(name)
        elif FLOW_CELL.search(name):
            found = reach(name, set())
            units[name] = next(iter(found)) if len(found) == 1 else "shared" if found else "gfprx"
        else:
            units[name] = "gfprx"
    return units


def fmt(value):
    return f"{value:.3f}"


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                       for index, (item, width) in enumerate(zip(line, widths))) for line in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/full", help="the sign-off run's output folder")
    parser.add_argument("--tables", required=True, help="pins.tsv and registers.tsv of power_registers.tcl")
    parser.add_argument("--settings", nargs="+", required=True, help="sign-off TOML files that hold power.macro_mw")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, the core clock first")
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    Path(args.output).unlink(missing_ok=True)

    # SIGN-OFF FIGURES
    signoff = Path(args.signoff)
    report_path = signoff / "report.json"
    if not report_path.is_file():
        raise Failure(f"missing file {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path} cannot be read: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{report_path} has no figure {', '.join(missing)}")
    power_check = report.get("checks", {}).get("power")
    if not power_check or power_check.get("status") != "pass":
        raise Failure(f"{report_path} has no passed power check")
    run_text = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
    notes = power_check.get("notes", [])

    # INSTANCES
    instances = read_table(signoff / "power" / "instances.tsv", INSTANCE_COLUMNS, INSTANCE_COLUMNS[2:])
    registers = read_table(Path(args.tables) / "registers.tsv", REGISTER_COLUMNS, REGISTER_COLUMNS[2:])
    netlist = Netlist(read_table(Path(args.tables) / "pins.tsv", PIN_COLUMNS))
    power = {row["instance"]: row for row in instances}
    if len(power) != len(instances):
        raise Failure("instances.tsv names an instance twice")
    if power.keys() != netlist.cell.keys():
        extra = sorted(power.keys() - netlist.cell.keys())[:3] + sorted(netlist.cell.keys() - power.keys())[:3]
        raise Failure(f"instances.tsv and the layout hold different instances, e.g. {', '.join(extra)}")
    added = macro_additions(args.settings)

    activity = read_activity(signoff / "activity" / "activity.tcl")

    # CLOCK NETWORKS
    clock_of = {}
    gate_above = {}
    sink_of = {}
    for port in args.clocks:
        if port not in netlist.loads:
            raise Failure(f"clock port {port} drives nothing in the layout")
        network, sinks = netlist.trace_clock(port)
        for name, (role, gate) in network.items():
            if name in clock_of:
                raise Failure(f"{name} lies on the trees of {clock_of[name][0]} and {port}")
            clock_of[name] = (port, role)
            gate_above[name] = gate
        for pin, gate in sinks.items():
            if pin in sink_of:
                raise Failure(f"{'.'.join(pin)} lies on the trees of {sink_of[pin][0]} and {port}")
            sink_of[pin] = (port, gate)

    def clock_kind(port, role):
        if port == args.clocks[0]:
            return f"{port} tree buffers and inverters" if role == "buffer" else f"{port} clock gates"
        group = "lane clocks" if re.match(r"lane\d_clk$", port) else port
        return f"{group}, buffers" if role == "buffer" else f"{group}, clock gates"

    clock_keys = {clock_kind(*value) for value in clock_of.values()}

    # CLASSES
    register_rows = {row["instance"]: row for row in registers}
    kinds = {}
    unclassified = []
    for name, row in power.items():
        cell, kind = row["cell"], netlist.kind[name]
        if kind == "BLOCK":
            kinds[name] = "SRAM macros"
        elif SPARE.match(name):
            kinds[name] = "spare flops" if name in register_rows else "spare gates and tie cells"
        elif PHYSICAL.match(cell):
            kinds[name] = "tap, fill and decap cells"
        elif TIE.match(cell):
            kinds[name] = "tie cells"
        elif name in clock_of:
            kinds[name] = clock_kind(*clock_of[name])
        elif HOLD.match(name) and cell.startswith(("BUF", "HB")):
            kinds[name] = "hold buffers"
        elif name in register_rows:
            kinds[name] = "registers"
        elif kind == "CORE" and not STATE.match(cell) and netlist.outputs[name]:
            kinds[name] = "logic added by the flow" if FLOW_CELL.search(name) else "synthesized logic"
        else:
            unclassified.append(f"{name} ({cell})")
    if unclassified:
        raise Failure(f"{len(unclassified)} instances are unclassified: {', '.join(unclassified[:5])}")
    lost = sorted(register_rows.keys() - {name for name, kind in kinds.items() if kind in ("registers", "spare flops")})
    if lost:
        raise Failure(f"registers of the timer that are not counted as registers: {', '.join(lost[:5])}")

    # GATED AND FREE REGISTERS
    # A register is gated when a clock gate lies between its clock pin and
    # the clock port.
    register_gate = {}
    untraced = []
    for name in register_rows:
        if (name, "CLK") in sink_of:
            register_gate[name] = sink_of[(name, "CLK")][1]
        else:
            untraced.append(name)
    if untraced:
        raise Failure(f"{len(untraced)} registers have a clock pin on no traced clock tree: {', '.join(sorted(untraced)[:5])}")
    register_kind = {name: "free" if gate is None else "gated" for name, gate in register_gate.items()}

    # REGISTER SPLIT
    # The timer's own figures for the registers must be sign-off's before
    # its clock-pin share is used.
    tolerance_mw = figures["power_mw"] * args.tolerance_pct / 100
    rerun_mw = sum(row["total_w"] for row in registers) * 1e3
    recorded_mw = sum(power[name]["total_w"] for name in register_rows) * 1e3
    if abs(rerun_mw - recorded_mw) > tolerance_mw:
        raise Failure(f"the timer gives the registers {rerun_mw:.3f} mW, sign-off {recorded_mw:.3f} mW")

    # SUMS BY KIND
    columns = ("internal", "switching", "leakage", "added")
    sums = collections.defaultdict(lambda: dict.fromkeys(columns + ("cells",), 0.0))

    def add(key, internal, switching, leakage, extra=0.0, cells=1):
        row = sums[key]
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["added"] += extra
        row["cells"] += cells

    macros = collections.defaultdict(list)
    units = assign_units(netlist, power)
    unit_sums = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    leakage = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in power.items():
        kind = kinds[name]
        internal, switching, leak = (row[column] * 1e3 for column in ("internal_w", "switching_w", "leakage_w"))
        extra = 0.0
        if kind == "SRAM macros":
            if row["cell"] not in added:
                raise Failure(f"no power.macro_mw for {row['cell']}, so sign-off's total cannot be matched")
            extra = float(added[row["cell"]])
            macros[row["cell"]].append(internal + switching + leak + extra)
            add(f"{row['cell']}", internal, switching, leak, extra)
        elif kind in ("registers", "spare flops"):
            clock_internal = register_rows[name]["clock_internal_w"] * 1e3
            prefix = f"{register_kind[name]} registers" if kind == "registers" else "spare flops"
            add(f"{prefix}, clock pins", clock_internal, 0.0, 0.0)
            add(f"{prefix}, data and leakage", internal - clock_internal, switching, leak, cells=0)
        else:
            add(kind, internal, switching, leak)
        total = internal + switching + leak + extra
        unit = units[name]
        unit_cells[unit] += 1
        group = {"SRAM macros": "macro", "hold buffers": "hold", "spare gates and tie cells": "logic",
                 "synthesized logic": "logic", "logic added by the flow": "logic",
                 "tie cells": "physical", "tap, fill and decap cells": "physical"}.get(kind, "clock")
        if kind in ("registers", "spare flops"):
            group = f"{register_kind[name]} other"
            unit_sums[unit][f"{register_kind[name]} clock"] += clock_internal
            unit_sums[unit][f"{register_kind[name]} flops"] += 1
            unit_sums[unit][group] -= clock_internal
        unit_sums[unit][group] += total
        unit_sums[unit]["total"] += total
        if kind == "SRAM macros":
            leakage["SRAM macros"]["cells"] += 1
            leakage["SRAM macros"]["mw"] += leak
            continue
        vt = VT.search(row["cell"])
        if not vt:
            raise Failure(f"{name} ({row['cell']}) has no Vt suffix")
        flavour = VT_NAMES[vt.group(1)]
        leakage[flavour]["cells"] += 1
        leakage[flavour]["mw"] += leak
        if kind in ("tie cells", "tap, fill and decap cells"):
            leakage[flavour]["physical cells"] += 1
            leakage[flavour]["physical"] += leak

    # CORE CLOCK GATES
    # What each gate drives, through any buffers of its own sub-tree, and
    # the recorded activity of its pins. A missing pin fails rather than
    # counting as still.
    core = args.clocks[0]
    core_rate = pin_activity(activity, core, "the core clock port")[0]
    if core_rate <= 0:
        raise Failure(f"the core clock {core} never toggles in the activity file")
    behind = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, gate in register_gate.items():
        if gate is not None:
            behind[gate]["flops"] += 1
            behind[gate]["registers"] += register_rows[name]["clock_internal_w"] * 1e6
    for (name, pin), (port, gate) in sink_of.items():
        if gate is not None and netlist.kind[name] == "BLOCK":
            behind[gate]["macro pins"] += 1
    for name, gate in gate_above.items():
        if gate is not None and clock_of[name][1] == "buffer":
            behind[gate]["tree"] += power[name]["total_w"] * 1e6
    core_gates = sorted((name for name, (port, role) in clock_of.items() if port == core and role == "gate"),
                        key=lambda name: (units[name], natural(name)))
    gate_rows = []
    gate_totals = collections.defaultdict(float)
    for gate in core_gates:
        enable_rate, enable_duty = pin_activity(activity, f"{gate}.ENA", "the enable of a core clock gate")
        clock_rate = pin_activity(activity, f"{gate}.CLK", "the clock of a core clock gate")[0]
        gated_rate = pin_activity(activity, f"{gate}.GCLK", "the gated clock of a core clock gate")[0]
        if clock_rate <= 0:
            raise Failure(f"the clock pin of {gate} never toggles in the activity file")
        entry = behind[gate]
        entry["gate"] = power[gate]["total_w"] * 1e6
        entry["total"] = entry["registers"] + entry["tree"] + entry["gate"]
        for key in ("flops", "macro pins", "registers", "tree", "gate", "total"):
            gate_totals[key] += entry[key]
        gate_rows.append([gate, units[gate], f"{entry['flops']:.0f}", f"{entry['macro pins']:.0f}",
                          f"{100 * enable_duty:.2f}", f"{enable_rate / 1e6:.1f}", f"{100 * gated_rate / clock_rate:.2f}",
                          f"{entry['registers']:.1f}", f"{entry['tree']:.1f}", f"{entry['gate']:.1f}", f"{entry['total']:.1f}"])

    # SRAM CLOCK PINS
    macro_pins = sorted(((name, pin) for name, pin in sink_of if netlist.kind[name] == "BLOCK"),
                        key=lambda item: (natural(item[0]), item[1]))
    unclocked = sorted({name for name in power if netlist.kind[name] == "BLOCK"} - {name for name, _ in macro_pins})
    if unclocked:
        raise Failure(f"SRAM macros with no clock pin on a traced clock tree: {', '.join(unclocked[:5])}")
    gated_pins = collections.Counter()
    macro_pin_rows = []
    for name, pin in macro_pins:
        port, gate = sink_of[(name, pin)]
        rate, duty = pin_activity(activity, f"{name}.{pin}", "a macro clock pin")
        port_rate = pin_activity(activity, port, "a clock port")[0]
        if gate is not None:
            gated_pins[power[name]["cell"]] += 1
        macro_pin_rows.append([name, power[name]["cell"], pin, port, gate or "none", f"{rate / 1e6:.1f}", f"{100 * duty:.2f}",
                               f"{100 * rate / port_rate:.2f}" if port_rate else "0.00"])

    # FIGURES FOR THE EARLY COUNT
    # The register clock pins' energy per clock cycle, weighted by each
    # pin's own rate, so gated and slower clocks count as they ran. The core
    # tree is shared over its end pins and gate clock pins in proportion to
    # how often each is clocked.
    clock_cycles = sum(pin_activity(activity, f"{name}.CLK", "a register clock pin")[0] / 2 for name in register_rows)
    if clock_cycles <= 0:
        raise Failure("no register clock pin toggles in the activity file")
    register_clock_mw = sum(sums[key]["internal"] for key in REGISTER_KINDS if key.endswith("clock pins"))
    core_sinks = sum(pin_activity(activity, f"{name}.{pin}", "a core clock tree pin")[0] / core_rate
                     for (name, pin), (port, _) in sink_of.items() if port == core)
    core_sinks += sum(pin_activity(activity, f"{gate}.CLK", "the clock of a core clock gate")[0] / core_rate for gate in core_gates)
    core_tree_key = clock_kind(core, "buffer")
    core_tree_mw = sum(sums[core_tree_key][column] for column in columns)
    gate_keys = [key for key in clock_keys if key.endswith("clock gates")]
    gate_count = sum(sums[key]["cells"] for key in gate_keys)
    gate_mw = sum(sum(sums[key][column] for column in columns) for key in gate_keys)
    macro_mw = sum(sum(sums[key][column] for column in columns) for key in macros)

    # RECONCILIATION
    # Sign-off's internal, switching and leakage parts leave out the macro
    # additions, which its groups and its total include.
    total_mw = sum(sum(row[column] for column in columns) for row in sums.values())
    signoff_groups = {
        "internal_power_mw": sum(row["internal"] for row in sums.values()),
        "switching_power_mw": sum(row["switching"] for row in sums.values()),
        "leakage_power_mw": sum(row["leakage"] for row in sums.values()),
        "clock_power_mw": sum(sum(row[column] for column in columns) for key, row in sums.items() if key in clock_keys),
        "sequential_power_mw": sum(sum(row[column] for column in columns) for key, row in sums.items()
                                   if key in REGISTER_KINDS + SPARE_FLOP_KINDS),
        "combinational_power_mw": sum(sum(row[column] for column in columns) for key, row in sums.items()
                                      if key in COMBINATIONAL),
        "macro_power_mw": sum(sum(row[column] for column in columns) for key in macros for row in [sums[key]]),
        "power_mw": total_mw,
    }
    failures = []
    reconcile_rows = []
    for figure in ["power_mw"] + FIGURES[1:]:
        ours, theirs = signoff_groups[figure], figures[figure]
        ok = abs(ours - theirs) <= tolerance_mw
        reconcile_rows.append([figure, fmt(theirs), fmt(ours), fmt(round(ours - theirs, 3) + 0.0), "ok" if ok else "MISS"])
        if not ok:
            failures.append(f"{figure} {ours:.3f} mW against sign-off's {theirs:.3f} mW")

    # REPORT
    out = []
    out.append(f"Power breakdown of the routed layout, from {signoff}")
    out.append(f"Sign-off: {run_text}, over {figures.get('workload_ns', 0):.0f} ns of the workload")
    for note in notes:
        out.append(f"Note: {note}")
    out.append(f"Tolerance: {args.tolerance_pct:g}% of the total, {tolerance_mw:.3f} mW")
    out.append("")

    order = [key for key in sorted(macros)] + [clock_kind(args.clocks[0], "buffer"), clock_kind(args.clocks[0], "gate")]
    order += sorted(clock_keys - set(order))
    order += [*REGISTER_KINDS, *SPARE_FLOP_KINDS, *COMBINATIONAL]
    rows = []
    for key in order:
        if key not in sums:
            continue
        row = sums[key]
        total = sum(row[column] for column in columns)
        rows.append([key, f"{row['cells']:.0f}" if row["cells"] else "", fmt(row["internal"]), fmt(row["switching"]),
                     fmt(row["leakage"]), fmt(row["added"]) if row["added"] else "", fmt(total), f"{100 * total / total_mw:.1f}"])
    rows.append(["total", f"{len(power)}", fmt(signoff_groups["internal_power_mw"]), fmt(signoff_groups["switching_power_mw"]),
                 fmt(signoff_groups["leakage_power_mw"]), fmt(sum(row["added"] for row in sums.values())), fmt(total_mw), "100.0"])
    out.append("POWER BY KIND (mW)")
    out.append(table(["kind", "cells", "internal", "switching", "leakage", "added", "total", "%"], rows))
    out.append("")

    rows = []
    for cell in sorted(macros):
        values = macros[cell]
        liberty = sum(values) / len(values) - float(added[cell])
        pins = sum(1 for _, master, *_ in macro_pin_rows if master == cell)
        rows.append([cell, f"{len(values)}", fmt(liberty), fmt(float(added[cell])), fmt(sum(values) / len(values)),
                     f"{fmt(min(values))} to {fmt(max(values))}", fmt(sum(values)), f"{gated_pins[cell]} of {pins}"])
    out.append("SRAM MACROS (mW)")
    out.append(table(["macro", "count", "Liberty each", "added each", "total each", "range", "total", "gated clock pins"], rows))
    out.append("")

    out.append("SRAM MACRO CLOCK PINS")
    out.append("Rate is in transitions per microsecond, duty is the time high, and edges are the clock port's that reach the pin.")
    out.append(table(["macro", "master", "pin", "clock", "clock gate", "rate", "duty %", "edges %"], macro_pin_rows))
    out.append("")

    rows = []
    for flavour in list(VT_NAMES.values()) + ["SRAM macros"]:
        if flavour not in leakage:
            continue
        entry = leakage[flavour]
        physical = flavour != "SRAM macros"
        rows.append([flavour, f"{entry['cells']:.0f}", f"{entry['mw'] * 1e3:.2f}", f"{entry['physical cells']:.0f}" if physical else "",
                     f"{entry['physical'] * 1e3:.2f}" if physical else "", f"{100 * entry['mw'] / signoff_groups['leakage_power_mw']:.1f}"])
    out.append("LEAKAGE BY VT (uW)")
    out.append(table(["flavour", "cells", "leakage", "tap, tie, fill, decap", "their leakage", "%"], rows))
    out.append("")

    rows = []
    for unit in sorted(unit_sums, key=lambda unit: -unit_sums[unit]["total"]):
        entry = unit_sums[unit]
        rows.append([unit, f"{unit_cells[unit]}", f"{entry['gated flops']:.0f}", fmt(entry["gated clock"]),
                     fmt(entry["gated other"] + 0.0), f"{entry['free flops']:.0f}", fmt(entry["free clock"]),
                     fmt(entry["free other"] + 0.0), fmt(entry["clock"]), fmt(entry["logic"]), fmt(entry["hold"]),
                     fmt(entry["macro"]), fmt(entry["physical"]), fmt(entry["total"]), f"{100 * entry['total'] / total_mw:.1f}"])
    out.append("POWER BY UNIT (mW)")
    out.append("Registers are gated when a clock gate lies between their clock pin and the clock port.")
    out.append(table(["unit", "cells", "gated regs", "gated clock", "gated other", "free regs", "free clock", "free other",
                      "clock tree", "logic", "hold", "macros", "physical", "total", "%"], rows))
    out.append("")

    out.append(f"{core.upper()} CLOCK GATES (uW)")
    out.append("ENA duty is its time high and its rate is in transitions per microsecond. Open is the share of clock")
    out.append("edges that the gate passes. Registers are the clock pins of the flops behind the gate.")
    gate_rows.append([f"total, {len(core_gates)} gates", "", f"{gate_totals['flops']:.0f}", f"{gate_totals['macro pins']:.0f}",
                      "", "", "", f"{gate_totals['registers']:.1f}", f"{gate_totals['tree']:.1f}", f"{gate_totals['gate']:.1f}",
                      f"{gate_totals['total']:.1f}"])
    out.append(table(["clock gate", "unit", "flops", "macro pins", "ENA duty %", "ENA rate", "open %", "registers",
                      "sub-tree", "gate", "total"], gate_rows))
    out.append("")

    out.append("FIGURES FOR THE EARLY COUNT")
    out.append(table(["figure", "value", "unit"], [
        ["register clock pin energy per clock cycle", f"{register_clock_mw / clock_cycles * 1e12:.4f}", "fJ"],
        [f"{core} tree power per clocked pin", f"{core_tree_mw / core_sinks * 1e3:.4f}", "uW"],
        ["clock gate power, each", f"{gate_mw / gate_count * 1e3:.3f}" if gate_count else "none", "uW"],
        ["rest of the block, held", f"{total_mw - register_clock_mw - core_tree_mw - gate_mw - macro_mw:.3f}", "mW"],
    ]))
    out.append(f"The {core} tree is shared over {core_sinks:.1f} end and gate clock pins, counted at their own rate.")
    out.append("The rest is the total less register clock pins, the core tree, every clock gate and the SRAM macros.")
    out.append("")

    out.append("RECONCILIATION WITH SIGN-OFF (mW)")
    out.append(table(["figure", "sign-off", "breakdown", "difference", ""], reconcile_rows))
    out.append(f"Registers in the timer's own run: {rerun_mw:.3f} mW against sign-off's {recorded_mw:.3f} mW")
    out.append("")
    verdict = "POWER BREAKDOWN FAIL " + "; ".join(failures) if failures else "POWER BREAKDOWN PASS"
    out.append(verdict)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL {failure}")
        sys.exit(1)
