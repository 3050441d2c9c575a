#!/usr/bin/env python3
"""Windows of the modules in which the router found a pin with no way in, from its log and the plan.

usage: avoid.py ROUTE_LOG PLAN_JSON  (appends to stdout)
"""

import json
import re
import sys

log = open(sys.argv[1]).read()
plan = json.load(open(sys.argv[2]))
windows = {entry[0]: entry[2] for entry in plan["module_list"]}
modules = sorted(set(re.findall(r"No access point for spare_(m\d+)_", log)))
if not modules:
    raise SystemExit("avoid: the router log names no spare pin without access")
for module in modules:
    print(" ".join(f"{value:.3f}" for value in windows[module]))
print(f"avoid: {len(modules)} module windows shut in: {' '.join(modules)}", file=sys.stderr)
