#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

# CELL NAMES
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
BANK = re.compile(r"^g_bank\[\d+\]$")

# NETLIST TEXT
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(\\\S+(?:\s*\[\d+\])?|[^\s(){},]+)?\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+(?:\s*\[\d+\])?|[^\s=]+)\s*=\s*(\\\S+(?:\s*\[\d+\])?|[^\s;]+)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "module", "endmodule"}
RTL_SEGMENT = re.compile(r"^[A-Za-z_][\w$]*(\[\d+\])*$")

# SIMULATION LOG
EDGES = re.compile(r"^DUTY EDGES (\d+) (\d+)$")
OPENED = re.compile(r"^DUTY OPEN (\d+) (\d+)$")


class Failure(Exception):
    pass


def plain(name):
    # Escaped identifiers lose their backslash, and a bit select its space.
    name = name.strip()
    if name.startswith("\\"):
        name = re.sub(r"\s+\[", "[", name[1:])
    return name


def unit_of(name):
    head = name.split(".")[0]
    return "g_bank[*]" if BANK.match(head) else head


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path.read_text()


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} cannot be read: {error}")


def read_macro_lib(path):
    # The cell's leakage, and for each clock pin the energy of one clock
    # cycle (rise plus fall, each the mean of its table). Energy is in pJ
    # with the units that the kit's views state.
    text = read_text(path)
    for unit in ('voltage_unit : "1V"', "capacitive_load_unit (1,pf)", 'leakage_power_unit : "1uW"'):
        if unit not in text:
            raise Failure(f"{path} does not state {unit}, so its energy cannot be read")
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    if not cell or not leakage:
        raise Failure(f"{path} has no cell or no cell_leakage_power")
    pins = {}
    depth = 0
    pin = None
    pin_depth = 0
    table = None
    for line in text.splitlines():
        match = re.match(r"^\s*pin\s*\(\s*(\w+)\s*\)", line)
        if match:
            pin = {"name": match.group(1), "clock": False, "rise_power": None, "fall_power": None}
            pin_depth = depth
        elif pin:
            if re.match(r"^\s*clock\s*:\s*true", line):
                pin["clock"] = True
            match = re.match(r"^\s*(rise_power|fall_power)\s*\(", line)
            if match:
                table = match.group(1)
            match = re.match(r'^\s*values\s*\(\s*"([^"]*)"', line)
            if match and table:
                values = [float(value) for value in match.group(1).split(",")]
                pin[table] = sum(values) / len(values)
                table = None
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth and "}" in line:
            if pin["clock"]:
                if pin["rise_power"] is None or pin["fall_power"] is None:
                    raise Failure(f"{path}: clock pin {pin['name']} has no rise_power and fall_power")
                pins[pin["name"]] = pin["rise_power"] + pin["fall_power"]
            pin = None
    if not pins:
        raise Failure(f"{path} has no clock pin")
    return cell.group(1), {"leakage_mw": float(leakage.group(1)) / 1e3, "clock_pj": pins}


def read_netlist(path, top):
    # Instances with their pin connections, and plain assignments, of the
    # top module of a flat gate-level netlist.
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise Failure(f"{path} has no module {top}")
    cells = {}
    pins = {}
    aliases = collections.defaultdict(list)
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        if statement.startswith("assign"):
            match = ASSIGN.match(statement)
            if match:
                aliases[plain(match.group(2))].append(plain(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: cannot read the statement '{statement[:80]}'")
        name = plain(match.group(2))
        if name in cells:
            raise Failure(f"{path} names the instance {name} twice")
        cells[name] = match.group(1)
        pins[name] = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
    if not cells:
        raise Failure(f"{path} holds no instances")
    return cells, pins, aliases


def count(args):
    macros = dict(read_macro_lib(path) for path in args.macro_libs)
    cells, pins, aliases = read_netlist(args.netlist, args.top)
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))

    # CLOCK TREES
    # Buffers, inverters and clock gates from each clock port. Each gate and
    # each pin at the end of a tree keeps the nearest gate above it.
    gates = {}
    sinks = {}
    for port in args.clocks:
        if port not in loads and port not in aliases:
            raise Failure(f"clock port {port} drives nothing in {args.netlist}")
        nets = [(port, None)]
        seen = set()
        while nets:
            net, gate = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.extend((alias, gate) for alias in aliases.get(net, []))
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if CLOCK_BUFFER.match(cell) and pin == "A":
                    nets.append((pins[name].get("Y"), gate))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    if name in gates:
                        raise Failure(f"{name} lies on the trees of {gates[name]['clock']} and {port}")
                    gates[name] = {"clock": port, "parent": gate, "enable": pins[name].get("ENA", "")}
                    nets.append((pins[name].get("GCLK"), name))
                else:
                    if (name, pin) in sinks:
                        raise Failure(f"{name}.{pin} lies on the trees of {sinks[(name, pin)][0]} and {port}")
                    sinks[(name, pin)] = (port, gate)

    # EVERY REGISTER, GATE AND MACRO CLOCK PIN
    untraced = [name for name, cell in cells.items() if CLOCK_GATE.match(cell) and name not in gates]
    if untraced:
        raise Failure(f"{len(untraced)} clock gates have a clock from no clock port: {', '.join(sorted(untraced)[:5])}")
    registers = [name for name, cell in cells.items() if REGISTER.match(cell)]
    untraced = [name for name in registers if (name, "CLK") not in sinks]
    if untraced:
        raise Failure(f"{len(untraced)} registers have a clock pin on no clock tree: {', '.join(sorted(untraced)[:5])}")
    strangers = [name for name, cell in cells.items() if "CLK" in pins[name] and not REGISTER.match(cell)
                 and not CLOCK_GATE.match(cell)]
    if strangers:
        raise Failure(f"cells with a clock pin that are neither registers nor clock gates: {', '.join(sorted(strangers)[:5])}")
    macro_pins = []
    for name, cell in cells.items():
        if cell not in macros:
            continue
        for pin in macros[cell]["clock_pj"]:
            if (name, pin) not in sinks:
                raise Failure(f"the clock pin {pin} of {name} ({cell}) is on no clock tree")
            macro_pins.append((name, cell, pin))

    # COUNTS BY GATE
    # Flops and macro clock pins go to the nearest gate above them, or to
    # their clock port's free tree. Other loads of a clock tree are kept
    # for the tree's share.
    groups = {}

    def group(port, gate):
        key = gate or f"free {port}"
        if key not in groups:
            groups[key] = {"clock": port, "flops": 0, "macro_pins": [], "other": 0}
        return groups[key]

    for port in args.clocks:
        group(port, None)
    for name in gates:
        group(gates[name]["clock"], name)
    register_set = set(registers)
    for (name, pin), (port, gate) in sinks.items():
        entry = group(port, gate)
        if name in register_set and pin == "CLK":
            entry["flops"] += 1
        elif cells[name] in macros and pin in macros[cells[name]]["clock_pj"]:
            entry["macro_pins"].append([name, cells[name], pin])
        else:
            entry["other"] += 1
    for entry in groups.values():
        entry["macro_pins"].sort(key=lambda item: (natural(item[0]), item[2]))

    # RTL PATHS
    # Every gate is an instance of the RTL's clock gate wrapper, so its
    # netlist name is its path below the bench's design instance.
    order = sorted(gates, key=lambda name: (unit_of(name), natural(name)))
    for name in order:
        if not all(RTL_SEGMENT.match(segment) for segment in name.split(".")):
            raise Failure(f"the clock gate {name} has no RTL path")
    gate_list = [{"name": name, "unit": unit_of(name), **gates[name], **groups[name]} for name in order]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "gates.json").write_text(json.dumps({
        "netlist": str(args.netlist), "clocks": args.clocks, "registers": len(registers),
        "macros": sorted(([name, cell] for name, cell in cells.items() if cell in macros), key=lambda item: natural(item[0])),
        "free": {port: groups[f"free {port}"] for port in args.clocks}, "gates": gate_list}, indent=1) + "\n")

    lines = [f"localparam int CLOCKS = {len(args.clocks)};", f"localparam int GATES = {max(len(order), 1)};",
             "longint edges [CLOCKS];", "longint opened [GATES];"]
    for index, port in enumerate(args.clocks):
        lines.append(f"always @(posedge {args.scope}.{port}) edges[{index}]++;")
    for index, name in enumerate(order):
        path = f"{args.scope}.{name}"
        lines.append(f"always @(posedge {path}.CLK) if (({path}.ENA | {path}.SE) === 1'b1) opened[{index}]++;")
    (out / "power_duty_gates.svh").write_text("\n".join(lines) + "\n")
    print(f"POWER ESTIMATE {len(order)} clock gates, {len(registers)} registers and {len(macro_pins)} macro clock pins "
          f"in {args.netlist}")
    return 0


def read_duty_log(path, clocks, gates):
    text = read_text(path)
    lines = text.splitlines()
    if "BENCH PASS" not in lines:
        raise Failure(f"{path} has no BENCH PASS, so the workload did not run to its end")
    if "DUTY END" not in lines:
        raise Failure(f"{path} has no DUTY END, so the counts were not printed")
    edges = {}
    opened = {}
    for line in lines:
        # The bench keeps one counter even for a netlist without gates.
        for pattern, found, size in ((EDGES, edges, len(clocks)), (OPENED, opened, max(len(gates), 1))):
            match = pattern.match(line)
            if not match:
                continue
            index, value = int(match.group(1)), int(match.group(2))
            if index >= size or index in found:
                raise Failure(f"{path}: the line '{line}' is out of place")
            found[index] = value
    missing = [clocks[index] for index in range(len(clocks)) if index not in edges]
    missing += [gates[index]["name"] for index in range(len(gates)) if index not in opened]
    if missing:
        raise Failure(f"{path} has no count for {', '.join(missing[:5])}")
    cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    return {clocks[index]: value for index, value in edges.items()}, [opened[index] for index in range(len(gates))], \
        int(cycles.group(1)) if cycles else None


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                       for index, (item, width) in enumerate(zip(line, widths))) for line in [headers] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def predict(args):
    Path(args.output).unlink(missing_ok=True)
    try:
        counts = json.loads(read_text(args.gates))
        clocks, gates = counts["clocks"], counts["gates"]
    except (json.JSONDecodeError, KeyError) as error:
        raise Failure(f"{args.gates} cannot be read: {error}")
    edges, opened, cycles = read_duty_log(args.log, clocks, gates)
    macros = dict(read_macro_lib(path) for path in args.macro_libs)
    settings = read_toml(args.calibration)
    added = {}
    for path in args.settings:
        added.update(read_toml(path).get("power", {}).get("macro_mw", {}))
    design = json.loads(read_text(args.design))
    period = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    try:
        baseline = {key: float(settings["baseline"][key]) for key in
                    ("power_mw", "register_clock_mw", "core_tree_mw", "clock_gates_mw", "macro_mw", "rest_mw")}
        per_pin = {key: float(settings["per_pin"][key]) for key in ("register_clock_fj", "core_tree_uw", "clock_gate_uw")}
        goal = {key: float(settings["goal"][key]) for key in ("power_mw", "cell_power_mw")}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{args.calibration} lacks a figure: {error}")
    for port in clocks:
        if port not in period:
            raise Failure(f"{args.design} gives no period for {port}")
    core = clocks[0]
    for port in clocks:
        if edges[port] <= 0:
            raise Failure(f"{args.log}: {port} never rose in the simulation")

    # OPEN SHARE
    # A gate's share is its open cycles over all rising edges of its clock
    # port, so a gate below another gate counts both.
    share = {}
    for gate, value in zip(gates, opened):
        if value > edges[gate["clock"]]:
            raise Failure(f"{args.log}: {gate['name']} is open in {value} cycles of {edges[gate['clock']]}")
        share[gate["name"]] = value / edges[gate["clock"]]

    def frequency(port):
        return 1e9 / period[port]

    def macro_pin_mw(cell, pin, port):
        if cell not in macros:
            raise Failure(f"no Liberty view given for {cell}")
        return macros[cell]["clock_pj"][pin] * 1e-12 * frequency(port) * 1e3

    # TERMS
    # Register clock pins at the S4 energy per cycle, the core tree per
    # clocked pin, each gate at the S4 figure, and every macro at its
    # Liberty clock energy and leakage with the specification's estimate.
    flop_mj = per_pin["register_clock_fj"] * 1e-12
    tree_mw = per_pin["core_tree_uw"] * 1e-3
    gate_mw = per_pin["clock_gate_uw"] * 1e-3
    terms = collections.defaultdict(float)
    macro_rows = collections.defaultdict(lambda: collections.defaultdict(float))

    def add_group(entry, open_share, port, gated):
        terms["register clock pins"] += entry["flops"] * flop_mj * frequency(port) * open_share
        if port == core:
            terms["core tree"] += (entry["flops"] + len(entry["macro_pins"]) + entry["other"]) * tree_mw * open_share
        for _, cell, pin in entry["macro_pins"]:
            power = macro_pin_mw(cell, pin, port) * open_share
            terms["SRAM macros"] += power
            macro_rows[cell]["clock"] += power
            macro_rows[cell]["pins"] += 1
            macro_rows[cell]["open"] += open_share
            macro_rows[cell]["gated"] += gated

    for port in clocks:
        add_group(counts["free"][port], 1.0, port, False)
    for gate in gates:
        add_group(gate, share[gate["name"]], gate["clock"], True)
        parent_share = share[gate["parent"]] if gate["parent"] else 1.0
        if gate["clock"] == core:
            terms["core tree"] += tree_mw * parent_share
        terms["clock gates"] += gate_mw
    for name, cell in counts["macros"]:
        if cell not in added:
            raise Failure(f"no power.macro_mw for {cell}")
        terms["SRAM macros"] += macros[cell]["leakage_mw"] + float(added[cell])
        macro_rows[cell]["count"] += 1
        macro_rows[cell]["leakage"] += macros[cell]["leakage_mw"]
        macro_rows[cell]["added"] += float(added[cell])
    terms["rest"] = baseline["rest_mw"]
    total = sum(terms.values())
    cells_mw = total - terms["SRAM macros"]

    # SAVING BY GATE
    # What the gate's closed cycles save on its flops, macro clock pins and
    # their share of the core tree, less the gate's own power.
    gate_rows = []
    saving_total = 0.0
    for gate in gates:
        port = gate["clock"]
        full = gate["flops"] * flop_mj * frequency(port)
        full += sum(macro_pin_mw(cell, pin, port) for _, cell, pin in gate["macro_pins"])
        if port == core:
            full += (gate["flops"] + len(gate["macro_pins"]) + gate["other"]) * tree_mw
        saving = (1 - share[gate["name"]]) * full - gate_mw
        saving_total += saving
        gate_rows.append([gate["name"], gate["unit"], port, f"{gate['flops']}", f"{len(gate['macro_pins'])}",
                          f"{100 * share[gate['name']]:.2f}", f"{saving * 1e3:.1f}"])
    gate_rows.append([f"total, {len(gates)} gates", "", "", f"{sum(gate['flops'] for gate in gates)}",
                      f"{sum(len(gate['macro_pins']) for gate in gates)}", "", f"{saving_total * 1e3:.1f}"])

    # REPORT
    by_clock = collections.Counter(gate["clock"] for gate in gates)
    out = []
    out.append(f"Early power count of {counts['netlist']}")
    out.append(f"{counts['registers']} registers, {len(counts['macros'])} SRAM macros and {len(gates)} clock gates ("
               + ", ".join(f"{by_clock[port]} on {port}" for port in clocks if by_clock[port]) + ")")
    out.append(f"Open cycles from the simulation of the workload run: {edges[core]} rising edges of {core}"
               + (f", {cycles} bench cycles" if cycles is not None else ""))
    out.append(f"Figures per pin from {settings.get('source', args.calibration)}")
    out.append("")

    out.append("CLOCK GATES")
    out.append("Open is the share of the clock's rising edges in which the gate passes the clock. The saving is")
    out.append("against the same flops and macro clock pins on the free clock, less the gate's own power.")
    out.append(table(["clock gate", "unit", "clock", "flops", "macro pins", "open %", "saving uW"], gate_rows))
    out.append("")

    rows = []
    for cell in sorted(macro_rows):
        entry = macro_rows[cell]
        rows.append([cell, f"{entry['count']:.0f}", f"{entry['pins']:.0f}", f"{entry['gated']:.0f}",
                     f"{100 * entry['open'] / entry['pins']:.2f}" if entry["pins"] else "", f"{entry['clock']:.3f}",
                     f"{entry['leakage']:.3f}", f"{entry['added']:.3f}",
                     f"{entry['clock'] + entry['leakage'] + entry['added']:.3f}"])
    out.append("SRAM MACROS (mW)")
    out.append(table(["macro", "count", "clock pins", "gated", "mean open %", "clock pins", "leakage", "added", "total"], rows))
    out.append("")

    rows = []
    for label, key, s4 in (("register clock pins", "register clock pins", baseline["register_clock_mw"]),
                           (f"{core} tree", "core tree", baseline["core_tree_mw"]),
                           ("clock gates", "clock gates", baseline["clock_gates_mw"]),
                           ("SRAM macros", "SRAM macros", baseline["macro_mw"]),
                           ("rest, held at S4", "rest", baseline["rest_mw"])):
        rows.append([label, f"{s4:.3f}", f"{terms[key]:.3f}", f"{terms[key] - s4:+.3f}"])
    rows.append(["block", f"{baseline['power_mw']:.3f}", f"{total:.3f}", f"{total - baseline['power_mw']:+.3f}"])
    s4_cells = baseline["power_mw"] - baseline["macro_mw"]
    rows.append(["standard cells", f"{s4_cells:.3f}", f"{cells_mw:.3f}", f"{cells_mw - s4_cells:+.3f}"])
    out.append("PREDICTED POWER ON THE WORKLOAD AT TT (mW)")
    out.append(table(["part", "S4", "estimate", "change"], rows))
    out.append("")

    rows = []
    for label, value, limit in (("block power", total, goal["power_mw"]), ("standard-cell power", cells_mw, goal["cell_power_mw"])):
        rows.append([label, f"{value:.1f}", f"{limit:.1f}", f"{limit - value:+.1f}", "met" if value <= limit else "missed"])
    out.append("AGAINST THE GOALS (mW)")
    out.append(table(["figure", "estimate", "goal", "margin", ""], rows))
    out.append("")

    out.append("This is an estimate before layout. It leaves out the enable logic and enable flops that new gates")
    out.append("bring, the load-enable multiplexers that they remove, hold buffers, the clock tree that the layout")
    out.append("will build (the core tree is scaled by its clocked pins alone), any change in data, logic, lane and")
    out.append("ring power (held at S4), the macros' data pin power, glitches, and the difference between the RTL's")
    out.append("activity and the final netlist's. The macro figures rest on the kit's fake views and the")
    out.append("specification's estimates.")
    out.append("")
    out.append(f"POWER ESTIMATE DONE block {total:.1f} mW against {goal['power_mw']:.1f} mW, "
               f"standard cells {cells_mw:.1f} mW against {goal['cell_power_mw']:.1f} mW")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("count", help="clock gates, flops and macro clock pins of a netlist, and the counters")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", default="gfprx")
    step.add_argument("--clocks", nargs="+", required=True, help="clock ports, the core clock first")
    step.add_argument("--macro-libs", nargs="+", required=True)
    step.add_argument("--scope", default="bench.dut", help="the design's instance path in the simulation")
    step.add_argument("--out", required=True)
    step = steps.add_parser("predict", help="the block's power from the counts and the simulation's open cycles")
    step.add_argument("--gates", required=True, help="gates.json of the count step")
    step.add_argument("--log", required=True, help="the simulation's log")
    step.add_argument("--design", required=True)
    step.add_argument("--calibration", required=True)
    step.add_argument("--settings", nargs="+", required=True, help="sign-off TOML files that hold power.macro_mw")
    step.add_argument("--macro-libs", nargs="+", required=True)
    step.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    return count(args) if args.step == "count" else predict(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"POWER ESTIMATE FAIL {failure}")
        sys.exit(1)
