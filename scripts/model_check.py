#!/usr/bin/env python3
import argparse
import fnmatch
import os
import shlex
import subprocess
import sys

# JUDGED PORTS
# The pins that the parent times against the model in each mode. Other
# constrained ports are shown, not judged.
JUDGED = {
    "func": ["lane?_data[*]", "lane?_valid", "lane?_marker", "out_ready", "out_*", "ring_out_*"],
    "shift": ["scan_in[*]", "scan_out[*]"],
}
LIMIT_SHARE = 0.02
SESSION_TIMEOUT_S = 900


def run_side(args, side, work):
    figures = os.path.join(work, side, "pins.txt")
    env = dict(os.environ, LIBS=args.libs, MODE_SDC=args.sdc, NETLIST=args.netlist, PIN_TIMING=figures)
    if side == "model":
        env.update(MODEL=args.model, LEFS=args.model_lefs)
    else:
        env.pop("MODEL", None)
        env.update(SPEF=args.spef, LEFS=args.lefs)
    os.makedirs(os.path.dirname(figures), exist_ok=True)
    if os.path.exists(figures):
        os.remove(figures)
    log = os.path.join(work, side + ".log")
    command = shlex.split(args.timer) + ["scripts/pin_timing.tcl"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return None, f"{side} session ran past {SESSION_TIMEOUT_S} s, see {log}"
    if status != 0 or not os.path.exists(figures):
        return None, f"{side} session failed with status {status}, see {log}"
    return read_figures(figures), ""


def read_figures(path):
    clocks = {}
    ports = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "port":
                name, direction = fields[1], fields[2]
                setup = None if fields[3] == "-" else (fields[3], float(fields[4]))
                hold = None if fields[5] == "-" else (fields[5], float(fields[6]))
                ports[name] = {"direction": direction, "setup": setup, "hold": hold}
    return {"clocks": clocks, "ports": ports}


def group_of(mode, port):
    for pattern in JUDGED[mode]:
        if fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")):
            return pattern
    return None


def compare(mode, netlist, model):
    failures = []
    shown = []
    worst = {}
    count = 0
    for port in sorted(set(netlist["ports"]) | set(model["ports"])):
        flat = netlist["ports"].get(port)
        abstract = model["ports"].get(port)
        group = group_of(mode, port)
        is_judged = group is not None
        if flat is None or abstract is None:
            if is_judged:
                failures.append(f"{port} is missing from the {'model' if abstract is None else 'netlist'}")
            continue
        if is_judged:
            count += 1
        for check in ("setup", "hold"):
            a, b = flat[check], abstract[check]
            if a is None and b is None:
                if is_judged:
                    failures.append(f"{port} {check} is unconstrained on both sides")
                continue
            if a is None or b is None:
                side = "netlist" if a is None else "model"
                text = f"{port} {check} has no path in the {side}"
                (failures if is_judged else shown).append(text)
                continue
            if a[0] != b[0]:
                text = f"{port} {check} is timed on {a[0]} in the netlist and on {b[0]} in the model"
                (failures if is_judged else shown).append(text)
                continue
            period = netlist["clocks"][a[0]]
            limit = LIMIT_SHARE * period
            delta = b[1] - a[1]
            text = (f"{port} {check} on {a[0]}: netlist {a[1]:.2f}, model {b[1]:.2f}, "
                    f"delta {delta:+.2f} ps, limit {limit:.2f}")
            if not is_judged:
                if abs(delta) > limit:
                    shown.append(text)
                continue
            for key in (check, (group, check)):
                if key not in worst or abs(delta) > abs(worst[key][1]):
                    worst[key] = (port, delta, limit)
            if abs(delta) > limit:
                failures.append(text)
    return count, worst, failures, shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, choices=sorted(JUDGED))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--model-lefs", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()
    case = f"{args.mode}/{args.corner}"

    missing = [path for path in [args.netlist, args.spef, args.model, args.sdc] + args.libs.split()
               + args.lefs.split() + args.model_lefs.split() if not os.path.isfile(path)]
    if missing:
        print(f"MODEL CHECK FAIL {case} cannot read {' '.join(missing[:3])}")
        return 1

    work = os.path.join(args.work, args.mode, args.corner)
    netlist, error = run_side(args, "netlist", work)
    if netlist is None:
        print(f"MODEL CHECK FAIL {case} {error}")
        return 1
    model, error = run_side(args, "model", work)
    if model is None:
        print(f"MODEL CHECK FAIL {case} {error}")
        return 1

    count, worst, failures, shown = compare(args.mode, netlist, model)
    if count == 0:
        failures.append("no judged port was found")
    print(f"{case}: {os.path.basename(args.model)} against {os.path.basename(args.netlist)} "
          f"with {os.path.basename(args.spef)}, {count} ports")
    row = [case, str(count)]
    for check in ("setup", "hold"):
        if check not in worst:
            print(f"  worst {check}: none")
            row += ["-", "-", "-"]
            continue
        port, delta, limit = worst[check]
        print(f"  worst {check}: {delta:+.2f} ps at {port}, limit {limit:.2f}")
        row += [port, f"{delta:+.2f}", f"{limit:.2f}"]
    for group in JUDGED[args.mode]:
        figures = [f"{check} {worst[(group, check)][1]:+.2f} at {worst[(group, check)][0]}"
                   for check in ("setup", "hold") if (group, check) in worst]
        print(f"    {group:14} {', '.join(figures) if figures else 'no port'}")
    for text in shown:
        print(f"  INFO  {text}")
    for text in failures:
        print(f"  FAIL  {text}")
    verdict = "FAIL" if failures else "PASS"
    print(f"MODEL CHECK {verdict} {case}" + (f" {len(failures)}" if failures else ""))
    if args.summary:
        with open(args.summary, "a") as summary:
            summary.write(" ".join(row + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
