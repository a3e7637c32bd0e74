#!/usr/bin/env python3
"""A speed grade's design description must be the base one but for one
clock's period and target."""

import argparse
import copy
import json
import sys


def differences(base, grade, port, period):
    expected = copy.deepcopy(base)
    clocks = [clock for clock in expected.get("clocks", []) if clock.get("port") == port]
    if len(clocks) != 1:
        return [f"{port} is not given exactly once in the base description"]
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    found = []

    def walk(path, want, have):
        if isinstance(want, dict) and isinstance(have, dict):
            for key in sorted(set(want) | set(have)):
                walk(f"{path}.{key}", want.get(key), have.get(key))
        elif isinstance(want, list) and isinstance(have, list) and len(want) == len(have):
            for index, (a, b) in enumerate(zip(want, have)):
                walk(f"{path}[{index}]", a, b)
        elif want != have:
            found.append(f"{path}: {json.dumps(have)}, expected {json.dumps(want)}")

    walk("", expected, grade)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("grade")
    parser.add_argument("--port", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--fault-test", action="store_true",
                        help="the check must refuse copies of the grade with one more change each")
    args = parser.parse_args()
    base = json.load(open(args.base))
    grade = json.load(open(args.grade))
    if not args.fault_test:
        found = differences(base, grade, args.port, args.period_ns)
        for line in found:
            print(f"GRADE DESIGN FAIL {line}")
        if found:
            sys.exit(1)
        print(f"GRADE DESIGN PASS {args.grade} is {args.base} with {args.port} at {args.period_ns} ns")
        return
    cases = {}
    case = copy.deepcopy(grade)
    case["files"] = case["files"][1:]
    cases["a source left out"] = case
    case = copy.deepcopy(grade)
    case["clocks"][0]["target_ns"] = 0.9
    cases["another target"] = case
    case = copy.deepcopy(grade)
    case["bench"]["plusargs"] = case["bench"]["plusargs"][:-1]
    cases["a bench run left out"] = case
    missed = [name for name, case in cases.items() if not differences(base, case, args.port, args.period_ns)]
    if missed:
        sys.exit(f"GRADE DESIGN TEST FAIL passed: {', '.join(missed)}")
    print(f"GRADE DESIGN TEST PASS {len(cases)} altered copies refused")


if __name__ == "__main__":
    main()
