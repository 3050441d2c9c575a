#!/usr/bin/env python3
"""A bad layout for the clock tree check in shift: the scan side of the core clock controller made slow.

Usage: tests/cases/clock_slow_scan_branch.py FLOW_RESULTS OUT_DIR

Copies FLOW_RESULTS/6_final.def into OUT_DIR with the buffer behind the core controller's scan clock gate changed
to HB1xp67_ASAP7_75t_R, and links the netlist and parasitics beside it. That buffer carries scan_clk to the core
tree in shift alone, so only the shift figures move. Pins and nets are unchanged, so the parasitics still fit.
"""

import os
import re
import sys

WEAK = "HB1xp67_ASAP7_75t_R"
GATE = r"\\u_core_occ\.u_clock_mux\.u_scan_gate\.u_cell"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    results, out = sys.argv[1], sys.argv[2]
    netlist = open(os.path.join(results, "6_final.v")).read()

    # The core scan gate's output net, and the buffer that it drives
    gate = re.search(rf"^ *ICG\w+ {GATE}\s+\([^;]*?\.GCLK\((\S+?)\)", netlist, re.M | re.S)
    if not gate:
        sys.exit("FAIL no scan clock gate of the core controller in the netlist")
    buffer = re.search(rf"^ *(BUF\w+) (\S+) \(\.A\({re.escape(gate.group(1))}\),", netlist, re.M)
    if not buffer:
        sys.exit(f"FAIL no buffer on the core scan gate's output {gate.group(1)}")

    os.makedirs(out, exist_ok=True)
    pattern = re.compile(rf"^(\s+- {re.escape(buffer.group(2))} ){re.escape(buffer.group(1))}( )")
    changed = 0
    with open(os.path.join(results, "6_final.def")) as source, open(os.path.join(out, "6_final.def"), "w") as target:
        for line in source:
            line, count = pattern.subn(rf"\g<1>{WEAK}\g<2>", line)
            changed += count
            target.write(line)
    if changed != 1:
        sys.exit(f"FAIL {changed} components named {buffer.group(2)} in the DEF")
    for name in ("6_final.v", "6_final.spef"):
        link = os.path.join(out, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(results, name)), link)
    print(f"{buffer.group(2)} ({buffer.group(1)}, behind the core scan gate on {gate.group(1)}) is now a {WEAK}")


if __name__ == "__main__":
    main()
