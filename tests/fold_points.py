#!/usr/bin/env python3
"""The equivalence report of rtl/ at revision 2 against release 1.5 must
differ at read data bits 8 and 9 and nowhere else."""

import json
import re
import sys

EXPECTED = {"8", "9"}

# The checker may end in NOT-EQUIVALENT or, where it finds the differing
# points without relating every register to a reset state, INCONCLUSIVE.
# Either must list the points that differ.
report = json.load(open(sys.argv[1]))
if report.get("verdict") not in ("NOT-EQUIVALENT", "INCONCLUSIVE"):
    sys.exit(f"FOLD POINTS FAIL verdict {report.get('verdict')}, a difference expected")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if not failing or len(failing) != diagnosis.get("failing_found"):
    sys.exit(f"FOLD POINTS FAIL {len(failing)} points listed of {diagnosis.get('failing_found')} found")
if diagnosis.get("undecided"):
    sys.exit(f"FOLD POINTS FAIL {diagnosis['undecided']} points undecided")
bits = set()
for point in failing:
    match = re.fullmatch(r"u_ring\.u_regs\.ack_rdata\[(\d+)\].*", point.get("candidate", ""))
    if not match:
        sys.exit(f"FOLD POINTS FAIL a point outside CONFIG's revision bits differs: {point.get('candidate')}")
    bits.add(match.group(1))
if bits != EXPECTED:
    sys.exit(f"FOLD POINTS FAIL read data bits {sorted(bits)} differ, 8 and 9 expected")
print(f"FOLD POINTS PASS {report['verdict']}, {len(failing)} differing points, all at ack_rdata bits 8 and 9")
