#!/usr/bin/env python3
"""A bad netlist for the capture monitor: the core controller's second pulse flop takes a constant, so each
capture trigger gives one core pulse.

Usage: tests/cases/capture_one_pulse.py NETLIST OUTPUT.v
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()

    # The flop keeps its inverted output (QN), so D at 0 holds pulse_second low
    flop = re.compile(r"(\\u_core_occ\.pulse_second\S*\s+\(\.CLK\([^()]*\),\s*\.D\()([^()]*)(\))")
    changed, count = flop.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"FAIL {count} core pulse_second flops in {sys.argv[1]}")
    with open(sys.argv[2], "w") as handle:
        handle.write(changed)
    print(f"{sys.argv[2]}: u_core_occ.pulse_second takes 0")


if __name__ == "__main__":
    main()
