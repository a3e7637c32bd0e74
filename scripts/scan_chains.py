#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NET = r"(\\\S+\s|[^\s=;]+)"
ASSIGN = re.compile(rf"^\s*assign\s+{NET}\s*=\s*{NET}\s*;", re.M)
REPORT = re.compile(r"^chain\s+(\d+)\s+flops\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)")


def instance_name(text):
    return text.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's chain list")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # CHAIN LIST
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        if not line.strip():
            continue
        match = REPORT.match(line)
        if not match:
            sys.exit(f"scan_chains: cannot read line of {args.chains}: {line}")
        index = int(match.group(1))
        chains[index] = (int(match.group(2)), instance_name(match.group(3)), instance_name(match.group(4)))
    if sorted(chains) != list(range(len(chains))) or not chains:
        sys.exit(f"scan_chains: chains in {args.chains} are not numbered 0 to N-1")

    # DRIVERS
    # Scan flops drive QN from SI, buffers and inverters drive Y from A.
    text = Path(args.netlist).read_text()
    drivers = {}
    for cell, name, pins in INSTANCE.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if cell.startswith("SDF"):
            drivers[connections.get("QN")] = ("flop", instance_name(name), connections.get("SI"))
        elif re.match(r"(INV|CKINV)", cell):
            drivers[connections.get("Y")] = ("inverter", instance_name(name), connections.get("A"))
        elif re.match(r"(BUF|HB)", cell):
            drivers[connections.get("Y")] = ("buffer", instance_name(name), connections.get("A"))
    for target, source in ASSIGN.findall(text):
        drivers[target.strip()] = ("assign", "", source.strip())

    # TRACE
    # From scan_out back to scan_in. Every scan flop inverts, because ASAP7's
    # scan flops have only a QN output.
    lines = []
    failed = 0
    for index in sorted(chains):
        reported, first, last = chains[index]
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        reason = ""
        for _ in range(10 * reported + 1000):
            if net == f"scan_in[{index}]":
                break
            if net not in drivers:
                reason = f"net {net} has no scan flop, buffer or inverter driving it"
                break
            kind, name, source = drivers[net]
            if kind == "flop":
                flops.append(name)
                inversions += 1
            elif kind == "inverter":
                inversions += 1
            net = source
        else:
            reason = "the path loops"

        if not reason and (not flops or flops[-1] != first or flops[0] != last):
            ends = f"{flops[-1]} and {flops[0]}" if flops else "no flop"
            reason = f"runs from {ends}, the list gives {first} and {last}"
        traced = 0 if reason else len(flops)
        if reason:
            failed += 1
            print(f"scan_chains: chain {index}: {reason}")
        else:
            print(f"scan_chains: chain {index}: {traced} flops, {inversions} inversions")
        lines.append(f"  '{{{reported}, {traced}, {inversions % 2}}}")

    # TABLE
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        "localparam int CHAIN_TABLE [CHAIN_COUNT][3] = '{\n" + ",\n".join(lines) + "\n};\n")
    print(f"scan_chains: {len(chains)} chains, {failed} not traced, to {output}")


if __name__ == "__main__":
    main()
