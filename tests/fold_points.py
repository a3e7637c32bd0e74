#!/usr/bin/env python3
"""The equivalence report of rtl/ at revision 2 against release 1.5 must
differ at read data bits 8 and 9 and nowhere else."""

import json
import re
import sys

EXPECTED = {"8", "9"}

report = json.load(open(sys.argv[1]))
if report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"FOLD POINTS FAIL verdict {report.get('verdict')}, NOT-EQUIVALENT expected")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if not failing or len(failing) != diagnosis.get("failing_found"):
    sys.exit(f"FOLD POINTS FAIL {len(failing)} points listed of {diagnosis.get('failing_found')} found")
if diagnosis.get("undecided"):
    sys.exit(f"FOLD POINTS FAIL {diagnosis['undecided']} points undecided")
bits = set()
for point in failing:
    match = re.fullmatch(r"u_ring\.u_regs\.ack_rdata\[(\d+)\].*", point.get("golden", ""))
    if not match:
        sys.exit(f"FOLD POINTS FAIL a point outside CONFIG's revision bits differs: {point.get('golden')}")
    bits.add(match.group(1))
if bits != EXPECTED:
    sys.exit(f"FOLD POINTS FAIL read data bits {sorted(bits)} differ, 8 and 9 expected")
print(f"FOLD POINTS PASS {len(failing)} differing points, all at ack_rdata bits 8 and 9")
