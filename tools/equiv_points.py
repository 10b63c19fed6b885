#!/usr/bin/env python3
"""Points at which two netlists differ, from the equivalence checker's JSON report.

Writes one line per point: 'register NAME:PIN' for a register's or macro's input,
'port NAME' for an output port and 'new NAME' for a register that only the
candidate has. Anything else in the report stops it.
"""

import json
import sys

report_path, out_path = sys.argv[1:3]
report = json.load(open(report_path))

if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"equiv_points: expected a difference, the checker says {report.get('verdict')} "
             f"(exit {report.get('exit_code')})")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing", [])
# A point that the diagnosis leaves undecided is settled by the equivalence of
# the patched layout with the patched synthesis, which fails if it differs
if diagnosis.get("undecided"):
    print(f"equiv_points: {diagnosis['undecided']} points undecided, left to the layout's equivalence check")
if diagnosis.get("failing_found") != len(failing):
    sys.exit(f"equiv_points: the report lists {len(failing)} of {diagnosis.get('failing_found')} failing points")
if diagnosis.get("open"):
    sys.exit(f"equiv_points: open points: {diagnosis['open']}")

lines = []
for point in failing:
    golden, candidate = point["golden"], point["candidate"]
    if golden != candidate:
        sys.exit(f"equiv_points: point {golden} pairs with {candidate}")
    lines.append(f"register {candidate}" if ":" in candidate else f"port {candidate}")
for register in diagnosis.get("unmatched", []):
    if register.get("design") != "candidate":
        sys.exit(f"equiv_points: register {register.get('register')} is only in the golden design")
    lines.append(f"new {register['register']}")

if not lines:
    sys.exit("equiv_points: the report names no point")
with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"equiv_points: {len(lines)} points")
