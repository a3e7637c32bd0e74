#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

NEW_PREFIX = "new_"
REFERENCE_PREFIX = "reference_"
REPORTED_MISMATCHES = 5


def fail(message):
    print(f"LOCKSTEP FAIL {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# SOURCE SETS

def declared_units(text):
    code = strip_comments(text)
    modules = re.findall(r"^\s*(?:module|interface)\s+(?:automatic\s+|static\s+)?(\w+)", code, flags=re.M)
    packages = re.findall(r"^\s*package\s+(?:automatic\s+|static\s+)?(\w+)\s*;", code, flags=re.M)
    return modules, packages


def package_text(text, name):
    match = re.search(rf"^\s*package\s+{name}\s*;.*?endpackage", text, flags=re.M | re.S)
    return match.group(0) if match else None


def read_set(paths):
    sources = {}
    for path in paths:
        if not path.is_file():
            fail(f"missing source {path}")
        sources[path] = path.read_text()
    return sources


def reference_paths(folder):
    paths = sorted(folder.glob("*.sv"))
    if not paths:
        fail(f"no .sv files in {folder}")
    # packages first, as the project's file list has them
    return sorted(paths, key=lambda path: not declared_units(path.read_text())[1])


def rename(text, names, prefix):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: prefix + match.group(1), text)


def write_set(sources, names, prefix, folder, skip):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        if path in skip:
            continue
        target = folder / path.name
        target.write_text(rename(text, names, prefix))
        written.append(target)
    return written


# TOP PORTS

def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses in the top module header")


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def top_header(sources, top):
    for text in sources.values():
        code = strip_comments(text)
        match = re.search(rf"^\s*module\s+{top}\b", code, flags=re.M)
        if not match:
            continue
        position = match.end()
        while True:
            imported = re.match(r"\s*import\s+[\w:*,\s]+;", code[position:])
            if not imported:
                break
            position += imported.end()
        parameters = []
        hashed = re.match(r"\s*#\s*\(", code[position:])
        if hashed:
            open_at = position + hashed.end() - 1
            close_at = balanced(code, open_at)
            parameters = split_top_level(code[open_at + 1:close_at])
            position = close_at + 1
        opened = re.match(r"\s*\(", code[position:])
        if not opened:
            fail(f"module {top} has no ANSI port list")
        open_at = position + opened.end() - 1
        close_at = balanced(code, open_at)
        return parameters, parse_ports(code[open_at + 1:close_at], top)
    fail(f"module {top} not found")


def parse_ports(text, top):
    ports = []
    direction, kind = None, "logic"
    for entry in split_top_level(text):
        entry = " ".join(entry.split())
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(.*?)\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)", entry)
        if not match or match.group(4):
            fail(f"port declaration not understood in {top}: {entry}")
        if match.group(1):
            direction = match.group(1)
            kind = match.group(2) or "logic"
        elif match.group(2):
            kind = match.group(2)
        if direction is None:
            fail(f"port without direction in {top}: {entry}")
        ports.append({"direction": direction, "type": kind, "name": match.group(3)})
    return ports


def parameter_name(declaration):
    match = re.search(r"(\w+)\s*(?:\[[^\]]*\]\s*)*=", declaration)
    if not match:
        fail(f"parameter without default in the top module: {declaration}")
    return match.group(1)


# SHIM

def groups_of(outputs, group_options, excluded):
    groups = []
    names = [port["name"] for port in outputs]
    for name in excluded:
        if name not in names:
            fail(f"excluded output {name} is not a port of the top")
    taken = set(excluded)
    for option in group_options:
        fields = option.split(":")
        if len(fields) != 3:
            fail(f"group {option} is not CLOCK:VALID:PREFIX")
        clock, valid, prefix = fields
        members = [port for port in outputs if port["name"].startswith(prefix) and port["name"] not in taken]
        if valid not in [port["name"] for port in members]:
            fail(f"group {option}: {valid} is not an output of the group")
        taken.update(port["name"] for port in members)
        members.sort(key=lambda port: port["name"] != valid)
        groups.append({"clock": clock, "valid": valid, "members": members})
    unplaced = [name for name in names if name not in taken]
    if unplaced:
        fail("outputs in no group: " + " ".join(unplaced))
    return groups


def comparison_lines(group, reset, unit):
    clock = group["clock"]
    block = f"{clock}_sample"
    members = group["members"]
    valid = group["valid"]
    others = [port["name"] for port in members if port["name"] != valid]
    lines = [f"  clocking {block} @(posedge {clock});", f"    input {reset};"]
    lines += [f"    input {port['name']}, reference_{port['name']};" for port in members]
    lines += [
        "  endclocking",
        "",
        f"  bit     {clock}_reset_seen;",
        f"  bit     {clock}_armed;",
        f"  longint {clock}_compared;",
        f"  longint {clock}_mismatches;",
        f"  longint {clock}_idle_differences;",
        "",
        f"  always @({block}) begin",
        "    bit payload_differs;",
        f"    if ({block}.{reset} === 1'b0) begin",
        f"      {clock}_reset_seen = 1;",
        "    end",
        f"    if ({clock}_reset_seen && {block}.{reset} === 1'b1) begin",
        f"      {clock}_armed = 1;",
        "    end",
        f"    if ({clock}_armed) begin",
        f"      {clock}_compared++;",
    ]
    if others:
        new_word = ", ".join(f"{block}.{name}" for name in others)
        reference_word = ", ".join(f"{block}.reference_{name}" for name in others)
        lines += [f"      payload_differs = {{{new_word}}}",
                  f"                        !== {{{reference_word}}};"]
    else:
        lines.append("      payload_differs = 0;")
    lines += [
        f"      if ({block}.{valid} === 1'b0 && {block}.reference_{valid} === 1'b0) begin",
        "        if (payload_differs) begin",
        f"          {clock}_idle_differences++;",
        "        end",
        f"      end else if ({block}.{valid} !== {block}.reference_{valid} || payload_differs) begin",
        f"        {clock}_mismatches++;",
        f"        if ({clock}_mismatches <= {REPORTED_MISMATCHES}) begin",
        f"          $display(\"lockstep mismatch on {clock} at %0.3f {unit}\", $realtime);",
    ]
    for port in members:
        name = port["name"]
        lines += [f"          if ({block}.{name} !== {block}.reference_{name}) begin",
                  f"            $display(\"  {name} new %h reference %h\", {block}.{name}, {block}.reference_{name});",
                  "          end"]
    lines += ["        end", "      end", "    end", "  end", ""]
    return lines


def shim_text(top, parameters, ports, groups, excluded, reset, unit):
    lines = [f"// Lockstep of the project RTL ({NEW_PREFIX}*) and a reference RTL ({REFERENCE_PREFIX}*).",
             f"module {top}"]
    if parameters:
        lines += ["#(", ",\n".join(f"  {declaration}" for declaration in parameters), ")"]
    lines += ["(", ",\n".join(f"  {port['direction']} {port['type']} {port['name']}" for port in ports), ");", ""]

    overrides = ", ".join(f".{name}({name})" for name in map(parameter_name, parameters))
    overrides = f" #({overrides})" if overrides else ""
    outputs = [port for port in ports if port["direction"] != "input"]

    lines.append("  // REFERENCE OUTPUTS")
    lines += [f"  {port['type']} reference_{port['name']};" for port in outputs]
    lines.append("")

    lines.append("  // BOTH REVISIONS")
    for prefix, instance, out_prefix in ((NEW_PREFIX, "u_new", ""), (REFERENCE_PREFIX, "u_reference", "reference_")):
        connections = []
        for port in ports:
            signal = port["name"] if port["direction"] == "input" else out_prefix + port["name"]
            connections.append(f"    .{port['name']} ({signal})")
        lines += [f"  {prefix}{top}{overrides} {instance} (", ",\n".join(connections), "  );", ""]

    if excluded:
        lines += [f"  // Not compared: {', '.join(excluded)}", ""]

    lines += [
        "  // ASSERTIONS",
        "  // Both revisions' assertions are held off until the first reset ends. From a",
        "  // random start the reset pipeline can carry a one-cycle pulse that sets a",
        "  // unit's own arming flop before any real reset has reached its registers.",
        "  initial begin",
        "    $assertoff(0, u_new, u_reference);",
        f"    wait ({reset} === 1'b0);",
        f"    wait ({reset} === 1'b1);",
        "    $asserton(0, u_new, u_reference);",
        "  end",
        "",
    ]

    lines += [
        "  // COMPARISON",
        "  // Ports are sampled just before each rising edge of their clock. A group is",
        f"  // compared from the first edge at which {reset} is high after an edge at which",
        "  // it was low, since both revisions start unknown or random and the bench may",
        "  // run from power-up before its first reset. Valid must match in every cycle",
        "  // and the rest of the group whenever either valid is not low. While both are",
        "  // low the rest is still compared, but a difference there is only counted,",
        "  // because the interface gives it no value.",
    ]
    for group in groups:
        lines += comparison_lines(group, reset, unit)

    lines += ["  // VERDICT", "  final begin", "    bit passed;", "    longint compared;", "    longint mismatches;",
              "    passed = 1;"]
    for group in groups:
        clock = group["clock"]
        names = " ".join(port["name"] for port in group["members"])
        lines += [
            f"    $display(\"lockstep group {clock} ({names}): %0d cycles compared, %0d mismatches, "
            "%0d idle differences\",",
            f"             {clock}_compared, {clock}_mismatches, {clock}_idle_differences);",
            f"    if ({clock}_compared == 0 || {clock}_mismatches != 0) begin",
            "      passed = 0;",
            "    end",
            f"    compared += {clock}_compared;",
            f"    mismatches += {clock}_mismatches;",
        ]
    lines += [
        "    if (passed) begin",
        "      $display(\"LOCKSTEP PASS %0d cycles compared, %0d mismatches\", compared, mismatches);",
        "    end else begin",
        "      $display(\"LOCKSTEP FAIL %0d cycles compared, %0d mismatches\", compared, mismatches);",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# RUNS

def run_name(plusarg, defines):
    words = [plusarg.lstrip("+").split("=", 1)[-1]] + [define.lower() for define in defines]
    return re.sub(r"[^\w]+", "_", "_".join(words)).strip("_")


def bench_runs(design, settings_path, repository):
    bench = design["bench"]
    runs = [{"name": run_name(plusarg, []), "bench": bench, "defines": [], "plusargs": [plusarg]}
            for plusarg in bench["plusargs"]]
    if settings_path:
        settings = tomllib.loads((repository / settings_path).read_text())
        for extra in settings.get("extra_bench", []):
            defines = extra.get("defines", [])
            runs += [{"name": run_name(plusarg, defines), "bench": extra, "defines": defines, "plusargs": [plusarg]}
                     for plusarg in extra["plusargs"]]
    return runs


def argument_file(run, repository, sources, work):
    folder = work / "runs" / run["name"]
    folder.mkdir(parents=True, exist_ok=True)
    bench = run["bench"]
    lines = [f"+incdir+{(repository / name).resolve()}" for name in bench.get("inc", [])]
    lines += [f"+define+{define}" for define in run["defines"]]
    lines += [str(path.resolve()) for path in sources]
    lines += [str((repository / name).resolve()) for name in bench["files"]]
    lines += run["plusargs"]
    path = folder / "sources.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def judge(log_text, status, differ=False):
    result = {"status": status, "bench": "none", "verdict": "none", "compared": 0}
    if re.search(r"^BENCH PASS\s*$", log_text, flags=re.M):
        result["bench"] = "pass"
    if re.search(r"^BENCH FAIL\s*$", log_text, flags=re.M):
        result["bench"] = "fail"
    verdicts = re.findall(r"^LOCKSTEP (PASS|FAIL) (\d+) cycles compared, (\d+) mismatches\s*$", log_text, flags=re.M)
    if len(verdicts) == 1:
        result["verdict"] = verdicts[0][0].lower()
        result["compared"] = int(verdicts[0][1])
    elif verdicts:
        result["verdict"] = "repeated"
    groups = re.findall(r"^lockstep group (\w+) .*: (\d+) cycles compared, (\d+) mismatches, (\d+) idle differences\s*$",
                        log_text, flags=re.M)
    result["groups"] = {clock: tuple(map(int, figures)) for clock, *figures in groups}
    # A run named with --differ shows a change of the project RTL on purpose:
    # its bench must pass on the project RTL and the revisions must differ.
    wanted = "fail" if differ else "pass"
    result["passed"] = bool(status == 0 and result["bench"] == "pass" and result["verdict"] == wanted
                            and result["groups"]
                            and all(compared > 0 for compared, _, _ in result["groups"].values()))
    return result


def run_one(run, template, top, work):
    folder = work / "runs" / run["name"]
    log = folder / "sim.log"
    command = template.format(args=shlex.quote(str(run["arguments"].resolve())), top=top,
                              timescale=run["bench"].get("timescale", "1ns/1ps"))
    if run.get("seed") is not None:
        command += " " + run["seed_template"].format(seed=run["seed"], dut=run["dut"])
    (folder / "command.sh").write_text(command + "\n")
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    result = judge(log.read_text(errors="replace"), status, run.get("differ", False))
    result["seconds"] = time.monotonic() - started
    return run, result


def report(run, result):
    groups_text = ", ".join(f"{clock} {compared}/{mismatches}/{idle}"
                            for clock, (compared, mismatches, idle) in result["groups"].items())
    print(f"{'pass' if result['passed'] else 'FAIL'} {run['name']}{' (must differ)' if run.get('differ') else ''}: "
          f"exit {result['status']}, "
          f"bench {result['bench']}, lockstep {result['verdict']}, "
          f"cycles/mismatches/idle {groups_text or 'none'}, {result['seconds']:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Lockstep simulation of the project RTL against a reference RTL.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reference", required=True, help="folder with the reference revision's RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command template with {args}, {top} and {timescale}")
    parser.add_argument("--extra-bench", help="sign-off settings whose [[extra_bench]] runs are added")
    parser.add_argument("--group", action="append", required=True, metavar="CLOCK:VALID:PREFIX")
    parser.add_argument("--exclude", action="append", default=[], metavar="OUTPUT")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", help="run only the named runs")
    parser.add_argument("--differ", action="append", default=[],
                        help="a run in which the revisions must differ, with the bench passing")
    parser.add_argument("--start-seeds", type=int, nargs="*", default=[],
                        help="also run the first bench run from a random start with each seed")
    parser.add_argument("--seed-template", default="", help="simulator options for a random start, with {seed} and {dut}")
    options = parser.parse_args()

    repository = Path(options.design).resolve().parent
    design = json.loads(Path(options.design).read_text())
    top = design["top"]
    reference = Path(options.reference)
    if not reference.is_dir():
        fail(f"reference folder {reference} not found")
    work = Path(options.work)

    # SOURCES
    new_sources = read_set([repository / name for name in design["files"]])
    reference_sources = read_set(reference_paths(reference))
    new_units = {path: declared_units(text) for path, text in new_sources.items()}
    reference_units = {path: declared_units(text) for path, text in reference_sources.items()}
    new_modules = {name for modules, _ in new_units.values() for name in modules}
    reference_modules = {name for modules, _ in reference_units.values() for name in modules}
    if top not in new_modules or top not in reference_modules:
        fail(f"top module {top} missing from one of the revisions")

    # A package with the same text in both revisions is compiled once under
    # its own name. Any other package is renamed in each revision.
    new_packages = {name: path for path, (_, packages) in new_units.items() for name in packages}
    reference_packages = {name: path for path, (_, packages) in reference_units.items() for name in packages}
    shared = {name for name, path in new_packages.items()
              if name in reference_packages
              and package_text(new_sources[path], name) == package_text(reference_sources[reference_packages[name]], name)}
    shared_files = {path for path, (modules, packages) in reference_units.items()
                    if packages and set(packages) <= shared and not modules}

    source_folder = work / "src"
    if source_folder.exists():
        for stale in source_folder.glob("**/*.sv"):
            stale.unlink()
    new_names = new_modules | (set(new_packages) - shared)
    reference_names = reference_modules | (set(reference_packages) - shared)
    new_files = write_set(new_sources, new_names, NEW_PREFIX, source_folder / "new", set())
    reference_files = write_set(reference_sources, reference_names, REFERENCE_PREFIX, source_folder / "reference",
                                shared_files)

    # SHIM
    parameters, ports = top_header(new_sources, top)
    reference_parameters, reference_ports = top_header(reference_sources, top)
    if [(port["direction"], port["name"]) for port in ports] != \
            [(port["direction"], port["name"]) for port in reference_ports]:
        fail(f"the revisions' {top} ports differ")
    if [parameter_name(item) for item in parameters] != [parameter_name(item) for item in reference_parameters]:
        fail(f"the revisions' {top} parameters differ")
    outputs = [port for port in ports if port["direction"] != "input"]
    groups = groups_of(outputs, options.group, options.exclude)
    shim = source_folder / "lockstep_shim.sv"
    # The shim takes the bench's time scale, which must have a unit of 1.
    timescale = design["bench"].get("timescale", "1ns/1ps")
    unit = re.match(r"1\s*([munpf]?s)/", timescale)
    if not unit:
        fail(f"time scale {timescale} has no unit of 1")
    shim.write_text(shim_text(top, parameters, ports, groups, options.exclude, options.reset, unit.group(1)))
    sources = new_files + reference_files + [shim]
    print(f"lockstep sources: {len(new_files)} project files, {len(reference_files)} reference files, "
          f"shared packages: {' '.join(sorted(shared)) or 'none'}")

    # RUNS
    runs = bench_runs(design, options.extra_bench, repository)
    if options.start_seeds:
        if not options.seed_template:
            fail("random starts need a --seed-template")
        first = runs[0]
        runs += [dict(first, name=f"{first['name']}_start_{seed}", seed=seed, seed_template=options.seed_template,
                      dut=top) for seed in options.start_seeds]
    if options.only:
        unknown = set(options.only) - {run["name"] for run in runs}
        if unknown:
            fail("no such run: " + " ".join(sorted(unknown)))
        runs = [run for run in runs if run["name"] in options.only]
    unknown = set(options.differ) - {run["name"] for run in runs}
    if unknown:
        fail("no such run to differ: " + " ".join(sorted(unknown)))
    for run in runs:
        run["differ"] = run["name"] in options.differ
        run["arguments"] = argument_file(run, repository, sources, work)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, run, options.simulator, run["bench"]["top"], work) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, result = future.result()
            results.append((run, result))
            report(run, result)

    # VERDICT
    failed = sorted(run["name"] for run, result in results if not result["passed"])
    for name in failed:
        if name in options.differ:
            print(f"{name}: the revisions were to differ here, with the bench passing")
        lines = (work / "runs" / name / "sim.log").read_text(errors="replace").splitlines()
        shown = [line for line in lines if re.match(r"lockstep mismatch |  \w+ new \S+ reference ", line)][:12]
        print(f"{name}:")
        print("\n".join(shown or lines[-5:]))
    compared = sum(result["compared"] for _, result in results)
    if failed:
        print(f"LOCKSTEP FAIL {len(failed)} of {len(results)} runs: {' '.join(failed)}")
        sys.exit(1)
    differing = sum(1 for run, _ in results if run["differ"])
    print(f"LOCKSTEP PASS {len(results)} runs, {compared} cycles compared"
          + (f", {differing} of them differing as named" if differing else ""))


if __name__ == "__main__":
    main()
