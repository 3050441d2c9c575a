#!/usr/bin/env python3
"""Passes a log of own CHECK lines when every failed check is listed in signoff/pending as own:NAME.

usage: own_pending.py LOG PENDING
"""

import fnmatch
import re
import sys

log_path, pending_path = sys.argv[1:3]
try:
    lines = open(log_path).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL cannot read {log_path}: {error}")
try:
    keys = [line.split()[0] for line in open(pending_path) if line.strip() and not line.startswith("#")]
except OSError:
    keys = []

checks = [line for line in lines if line.startswith("CHECK ")]
if not checks:
    sys.exit(f"FAIL {log_path} has no CHECK lines")
unlisted = []
listed = []
for line in checks:
    match = re.match(r"^CHECK (\S+) (\S+) \S+ (PASS|FAIL)$", line)
    if not match:
        sys.exit(f"FAIL unparsed line in {log_path}: {line}")
    if match.group(3) == "FAIL":
        if match.group(2) == "not_run":
            unlisted.append(line)
        elif any(fnmatch.fnmatch(f"own:{match.group(1)}", key) for key in keys):
            listed.append(line)
        else:
            unlisted.append(line)
for line in listed:
    print(f"pending: {line}")
for line in unlisted:
    print(f"FAIL not in signoff/pending: {line}")
print(f"{len(checks) - len(listed) - len(unlisted)} passed, {len(listed)} pending, {len(unlisted)} failed")
sys.exit(1 if unlisted else 0)
