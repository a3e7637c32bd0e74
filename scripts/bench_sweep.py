#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lockstep_rtl import bench_runs  # noqa: E402

MODEL = "model/gfprx_model_pkg.sv"
BENCH_FOLDERS = ("tb", "tb_power")
COUNTER_READS = {"tb/gfprx_tb.sv": "    value = {value_high, value_low};\n",
                 "tb_power/gfprx_power_tb.sv": "    read_counter(channel, index, value);\n"}
RANGE_PRINT = ('    $display("RANGE %0d %0d %0d %0d %0d", channel, index, value, low, high);\n')
RANGE_LINE = re.compile(r"^RANGE (\d+) (\d+) (\d+) (-?\d+) (-?\d+)\s*$", re.M)
COUNTER_NAMES = ["packets", "bytes", "error packets", "frames dropped", "delineation losses", "packets cut"]


def fail(message):
    print(f"BENCH SWEEP FAIL {message}", flush=True)
    sys.exit(1)


# BENCH COPY
# The range print goes in after the counter read of each bench's
# check_counter, and a copy that lacks the read line is refused.
def bench_copy(repository, work, ranges):
    copy = work / "bench"
    shutil.rmtree(copy, ignore_errors=True)
    for folder in BENCH_FOLDERS:
        shutil.copytree(repository / folder, copy / folder)
    if ranges:
        for name, line in COUNTER_READS.items():
            path = copy / name
            text = path.read_text()
            if text.count(line) != 1:
                fail(f"{name}: the counter read of check_counter is not found once")
            path.write_text(text.replace(line, line + RANGE_PRINT))
    return copy


def source_list(design, repository, rtl):
    sources = []
    for name in design["files"]:
        path = Path(name)
        if rtl is not None and path.parts[0] == "rtl":
            path = rtl / Path(*path.parts[1:])
        else:
            path = repository / path
        if not path.is_file():
            fail(f"source {path} is missing")
        sources.append(path.resolve())
    return sources


def argument_file(run, repository, sources, bench, model, work):
    folder = work / "runs" / run["name"]
    folder.mkdir(parents=True, exist_ok=True)
    settings = run["bench"]

    def resolve(name):
        if name == MODEL:
            return model.resolve()
        if Path(name).parts[0] in BENCH_FOLDERS:
            return (bench / name).resolve()
        return (repository / name).resolve()

    lines = [f"+incdir+{resolve(name)}" for name in settings.get("inc", [])]
    lines += [f"+define+{define}" for define in run["defines"]]
    lines += [str(path) for path in sources]
    lines += [str(resolve(name)) for name in settings["files"]]
    lines += run["plusargs"]
    path = folder / "sources.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_one(run, template, work):
    folder = work / "runs" / run["name"]
    log = folder / "sim.log"
    command = template.format(args=shlex.quote(str(run["arguments"])), top=run["bench"]["top"],
                              timescale=run["bench"].get("timescale", "1ns/1ps"))
    (folder / "command.sh").write_text(command + "\n")
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    passed = status == 0 and re.search(r"^BENCH PASS\s*$", text, flags=re.M) is not None
    failed = re.search(r"^BENCH FAIL\s*$", text, flags=re.M) is not None
    verdict = "pass" if passed else ("fail" if failed else "no verdict")
    errors = [line for line in text.splitlines() if line.startswith("ERROR") or "Error" in line][:3]
    ranges = [tuple(map(int, match)) for match in RANGE_LINE.findall(text)]
    return {"run": run["name"], "verdict": verdict, "status": status, "errors": errors,
            "ranges": ranges, "seconds": time.monotonic() - started}


def sweep(arguments):
    repository = Path.cwd()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((repository / arguments.design).read_text())
    rtl = Path(arguments.rtl).resolve() if arguments.rtl else None
    model = Path(arguments.model) if arguments.model else repository / MODEL
    if not model.is_file():
        fail(f"model {model} is missing")
    runs = bench_runs(design, None, repository)
    for settings in arguments.extra_bench or []:
        runs += bench_runs(design, settings, repository)[len(design["bench"]["plusargs"]):]
    names = [run["name"] for run in runs]
    if len(set(names)) != len(names):
        fail("two runs have the same name: " + ", ".join(sorted({name for name in names if names.count(name) > 1})))
    if arguments.only:
        known = {run["name"] for run in runs}
        missing = [name for name in arguments.only if name not in known]
        if missing:
            fail(f"no run named {', '.join(missing)}")
        runs = sorted((run for run in runs if run["name"] in arguments.only),
                      key=lambda run: arguments.only.index(run["name"]))
    bench = bench_copy(repository, work, arguments.ranges)
    sources = source_list(design, repository, rtl)
    for run in runs:
        run["arguments"] = argument_file(run, repository, sources, bench, model, work)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        pending = {pool.submit(run_one, run, arguments.simulator, work): run for run in runs}
        for future in concurrent.futures.as_completed(pending):
            if future.cancelled():
                continue
            result = future.result()
            results.append(result)
            print(f"{result['verdict']:10} {result['run']}: exit {result['status']}, "
                  f"{len(result['ranges'])} counter reads, {result['seconds']:.0f} s", flush=True)
            for line in result["errors"]:
                print(f"           {line}", flush=True)
            if arguments.stop_on_fail and result["verdict"] != "pass":
                for other in pending:
                    other.cancel()

    order = {run["name"]: index for index, run in enumerate(runs)}
    results.sort(key=lambda result: order[result["run"]])
    with open(work / "results.json", "w") as handle:
        json.dump(results, handle, indent=1)
    if arguments.ranges:
        with open(work / "ranges.tsv", "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(["run", "read", "channel", "counter", "value", "low", "high"])
            for result in results:
                for read, (channel, counter, value, low, high) in enumerate(result["ranges"]):
                    writer.writerow([result["run"], read, channel, counter, value, low, high])

    passed = sum(result["verdict"] == "pass" for result in results)
    print(f"BENCH SWEEP {passed} of {len(runs)} runs passed, {len(runs) - len(results)} not started")
    return results, len(runs)


# COMPARISON
# Counter reads are matched by run and order of reading, which the model
# does not change while every run passes under both models.
def read_ranges(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["run"], int(row["read"]))
            table[key] = row
    return table


def compare(arguments):
    before = read_ranges(arguments.before)
    after = read_ranges(arguments.after)
    if set(before) != set(after):
        fail("the two sweeps do not hold the same counter reads")
    changed = {}
    for key in sorted(before, key=lambda key: (key[0], key[1])):
        old, new = before[key], after[key]
        if (old["channel"], old["counter"], old["value"]) != (new["channel"], new["counter"], new["value"]):
            fail(f"run {key[0]} read {key[1]} differs in channel, counter or value")
        if (old["low"], old["high"]) != (new["low"], new["high"]):
            group = (key[0], int(old["counter"]), old["low"], old["high"], new["low"], new["high"])
            changed.setdefault(group, []).append((int(old["channel"]), int(old["value"])))
    runs = sorted({key[0] for key in before})
    print(f"{len(before)} counter reads in {len(runs)} runs, {sum(map(len, changed.values()))} ranges changed")
    print("run\tcounter\tbefore\tafter\tchannels (value read)")
    for (run, counter, old_low, old_high, new_low, new_high), channels in sorted(changed.items()):
        listed = ", ".join(f"{channel} ({value})" for channel, value in sorted(set(channels)))
        print(f"{run}\t{COUNTER_NAMES[counter]}\t{old_low} to {old_high}\t{new_low} to {new_high}\t{listed}")
    unchanged = [run for run in runs if not any(group[0] == run for group in changed)]
    print("unchanged runs: " + (", ".join(unchanged) if unchanged else "none"))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run")
    runner.add_argument("--design", default="design.json")
    runner.add_argument("--extra-bench", action="append",
                        help="settings whose [[extra_bench]] runs are added, sign-off's or a list of its own; may repeat")
    runner.add_argument("--rtl", help="RTL folder in place of rtl/")
    runner.add_argument("--model", help="model package in place of " + MODEL)
    runner.add_argument("--work", required=True)
    runner.add_argument("--simulator", required=True, help="command template with {args}, {top} and {timescale}")
    runner.add_argument("--jobs", type=int, default=4)
    runner.add_argument("--only", action="append", help="run only the named runs, in this order")
    runner.add_argument("--ranges", action="store_true", help="print each counter read with the model's range")
    runner.add_argument("--stop-on-fail", action="store_true", help="start no run after the first that fails")
    runner.add_argument("--expect", choices=["pass", "fail", "each-fails"], default="pass",
                        help="exit 0 when every run passes, when at least one fails, or when every run ends in BENCH FAIL")
    checker = commands.add_parser("compare")
    checker.add_argument("before")
    checker.add_argument("after")
    arguments = parser.parse_args()
    if arguments.command == "compare":
        compare(arguments)
        return
    results, total = sweep(arguments)
    failing = [result["run"] for result in results if result["verdict"] != "pass"]
    if arguments.expect == "pass" and (failing or len(results) != total):
        sys.exit(1)
    if arguments.expect == "fail" and not failing:
        sys.exit(1)
    if arguments.expect == "each-fails":
        # A run that ends without a verdict, a build error among them, has
        # not been seen to fail.
        unfailed = [result["run"] for result in results if result["verdict"] != "fail"]
        if unfailed or len(results) != total:
            print(f"BENCH SWEEP FAIL not every run ended in BENCH FAIL: {', '.join(unfailed) or 'runs not started'}")
            sys.exit(1)


if __name__ == "__main__":
    main()
