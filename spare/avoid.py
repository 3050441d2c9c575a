#!/usr/bin/env python3
"""Windows of the modules in which the router found a pin with no way in, or left a marker, from its log, its
marker report and the plan.

usage: avoid.py ROUTE_LOG MARKER_REPORT PLAN_JSON  (appends to stdout)
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.environ["ROUTER_MESSAGES"]))
from router_messages import SHUT_IN_PIN  # noqa: E402

log = open(sys.argv[1]).read()
try:
    markers = open(sys.argv[2]).read()
except OSError:
    markers = ""
plan = json.load(open(sys.argv[3]))
windows = {entry[0]: entry[2] for entry in plan["module_list"]}
modules = sorted({re.match(r"spare_(m\d+)_", pin).group(1) for pin in re.findall(SHUT_IN_PIN, log)
                  if re.match(r"spare_m\d+_", pin)}
                 | set(re.findall(r"(?:inst|net):spare_(m\d+)_", markers)))
if not modules:
    raise SystemExit("avoid: neither the router log nor its markers name a spare module")
for module in modules:
    print(" ".join(f"{value:.3f}" for value in windows[module]))
print(f"avoid: {len(modules)} module windows barred: {' '.join(modules)}", file=sys.stderr)
