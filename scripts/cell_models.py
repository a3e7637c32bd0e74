#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--clock-to-q", default="0.01",
                        help="delay in ns given to every flop and latch output")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5:
        sys.exit(f"cell_models: expected five model files in {kit}, found {len(sources)}")

    # PRIMITIVES
    # Each file carries its own guarded copy, so one is enough.
    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    # CLOCK TO OUTPUT
    # The models have zero delay, and a clock that passes a gate reaches its
    # flops a few delta cycles after an ungated one. A small delay on the
    # sequential outputs keeps every capture ahead of the data it launches.
    delay = f"#{args.clock_to_q} " if float(args.clock_to_q) > 0 else ""
    for name, body in modules.items():
        if re.search(r"\baltos_(dff|latch)", body):
            body = re.sub(r"^(\s*)buf\s*\(", rf"\1buf {delay}(", body, flags=re.M)
            modules[name] = body

    # ONE MODULE PER FLAVOUR
    # The kit has models of the RVT cells only. LVT and SLVT cells have the
    # same function, so each model is written again under their names.
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    lines.append("")
    for flavour in FLAVOURS:
        for name, body in modules.items():
            renamed = re.sub(rf"\b{name}_ASAP7_75t_R\b", f"{name}_ASAP7_75t_{flavour}", body)
            lines += ["`celldefine", renamed, "`endcelldefine", ""]
        for name in PHYSICAL:
            lines += [f"module {name}_ASAP7_75t_{flavour};", "endmodule", ""]

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines))
    print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives, to {args.output}")


if __name__ == "__main__":
    main()
