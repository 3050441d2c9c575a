#!/usr/bin/env python3
"""Fail on negative slack in a flow stage report unless signoff/pending lists it."""

import re
import sys

report_path, pending_path = sys.argv[1], sys.argv[2]
line_pattern = re.compile(r"^((?:shift_)?(?:slow|fast)) (setup|hold) (\S+) slack (-?[\d.]+) ps")

try:
    report = open(report_path).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL cannot read {report_path}: {error}")
try:
    pending = [line.split()[0] for line in open(pending_path) if line.strip() and not line.startswith("#")]
except OSError:
    pending = []

slack_lines = [line for line in report if line.startswith(("slow ", "fast ", "shift_slow ", "shift_fast "))]
if not slack_lines:
    sys.exit(f"FAIL {report_path} has no slack lines")

failures = []
for line in slack_lines:
    match = line_pattern.match(line)
    if not match:
        sys.exit(f"FAIL unparsed line in {report_path}: {line}")
    corner, side, clock, slack = match.group(1), match.group(2), match.group(3), float(match.group(4))
    key = f"poolet_rxe:slack:{side}"
    if slack < 0 and not any(row.startswith(key) or row == "poolet_rxe:slack" for row in pending):
        failures.append(f"{corner} {side} {clock} {slack:.1f} ps")

for failure in failures:
    print(f"FAIL negative slack not in signoff/pending: {failure}")
print(f"{len(slack_lines) - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
