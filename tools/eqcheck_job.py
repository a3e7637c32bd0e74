#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys


def strip_scan_out(text):
    # The scan outputs leave the port list and stay as plain wires, so the
    # chains still load the flops but are not compared.
    head, sep, body = text.partition(");")
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    body, count = re.subn(r"^(\s*)output\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"\1wire \2scan_out;", body,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit("eqcheck_job: no scan_out output found in the netlist")
    return head + sep + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    with open(args.netlist) as source:
        netlist = strip_scan_out(source.read())
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)

    # An x of the reference (a read past an array's end, a case without
    # default) may take any value in the netlist, as synthesis chose.
    with open(args.findings) as source:
        kinds = {line.split(" ", 1)[0] for line in source if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.libs)
    clocks = ", ".join(args.clocks.split())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % clocks,
        "control_rule: off",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL*']",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
    ]
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
