#!/usr/bin/env python3
"""Layouts with added flops for the own checks, each a copy of a routed layout.

Usage: tests/cases/spare_flops.py FLOW_RESULTS OUT_DIR

Every copy gets a spare module of one tie-low cell and one spare flop whose CLK, D, SE and SI are on the tie net
and whose QN is open. The clock tree, floorplan, chain, scan shift and four-state netlist checks must pass tied/.
The clock tree check must fail ordinary_tied/ and foreign_tie/, and the floorplan check and the chain tracer must
fail all three others.
tied/: that module alone.
ordinary_tied/: also a flop wired like the spare but named case_flop, so it has no clock and lies off the chains.
spare_real_pin/: also spare_m001_ff1, tied like the first but with D on a net of the design, so it is in use
and lies off the chains.
foreign_tie/: also spare_m001_ff1 with every input on the net of a tie cell named case_tielo, which is no spare,
so the flop is no tied spare either and has no clock.
The cells take the place of fill cells in one row, and the parasitics are linked unchanged.
"""

import os
import re
import sys

TIE_CELL = "TIELOx1_ASAP7_75t_R"
FLOP_CELL = "SDFHx1_ASAP7_75t_R"
TIE_NET = "spare_m001_lo0"
FILL = re.compile(r"^\s+- (\S+) ((?:FILLER|DECAP)\w*) \+ SOURCE DIST \+ PLACED \( (\d+) (\d+) \) (\w+) ;$")
COMPONENT_COUNT = re.compile(r"^COMPONENTS (\d+) ;$")
NET_COUNT = re.compile(r"^NETS (\d+) ;$")


def fail(text):
    sys.exit(f"FAIL {text}")


def lef_widths(units):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    text = open(os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef")).read()
    widths = {}
    for name, width in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY", text, re.M | re.S):
        widths[name] = round(float(width) * units)
    for cell in (TIE_CELL, FLOP_CELL):
        if cell not in widths:
            fail(f"no size for {cell}")
    return widths


def fill_run(lines, widths, needed):
    """Fill components next to each other in one row, nearest the middle of the core, at least needed wide."""
    fills = []
    for index, line in enumerate(lines):
        match = FILL.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            fills.append((int(y), int(x), index, widths.get(master),
                          orient))
    if not fills:
        fail("no fill cells in the DEF")
    fills.sort()
    middle_y = fills[len(fills) // 2][0]
    middle_x = (min(fill[1] for fill in fills) + max(fill[1] for fill in fills)) // 2
    runs = []
    start = 0
    for position in range(1, len(fills) + 1):
        ends = position == len(fills)
        if not ends:
            previous, current = fills[position - 1], fills[position]
            ends = current[0] != previous[0] or previous[3] is None or current[1] != previous[1] + previous[3]
        if ends:
            run = fills[start:position]
            if all(fill[3] for fill in run) and sum(fill[3] for fill in run) >= needed:
                runs.append(run)
            start = position
    if not runs:
        fail(f"no run of fill {needed} units wide")
    return min(runs, key=lambda run: abs(run[0][0] - middle_y) + abs(run[0][1] - middle_x))


def design_net(netlist):
    """A plain-named net on the D pin of a flop of the design, present in both views."""
    match = re.search(r"^ SDFHx\d_ASAP7_75t_\w+ \S+\s+\([^;]*?\.D\((_\d+_)\)", netlist, re.M)
    if not match:
        fail("no flop of the design with a plain-named D net")
    return match.group(1)


def write_case(results, out, name, lines, netlist, units, widths, added):
    """added: (instance, master, {pin: net}) beside the spare module's tie cell. Tie cells drive new nets."""
    cells = [("spare_m001_tielo0", TIE_CELL, {"L": TIE_NET})] + added
    new_nets = sorted(pins["L"] for _, cell, pins in cells if cell == TIE_CELL)
    needed = sum(widths[cell] for _, cell, _ in cells)
    run = fill_run(lines, widths, needed)
    y, x, orient = run[0][0], run[0][1], run[0][4]
    removed = {fill[2] for fill in run}

    placed = []
    for instance, cell, _ in cells:
        placed.append(f"    - {instance} {cell} + PLACED ( {x} {y} ) {orient} ;\n")
        x += widths[cell]
    nets = {}
    for instance, _, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {instance} {pin} )")

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    joined = set()
    with open(os.path.join(folder, "6_final.def"), "w") as target:
        for index, line in enumerate(lines):
            if index in removed:
                continue
            match = COMPONENT_COUNT.match(line)
            if match:
                line = f"COMPONENTS {int(match.group(1)) - len(removed) + len(cells)} ;\n"
            elif line.startswith("END COMPONENTS"):
                target.writelines(placed)
            match = NET_COUNT.match(line)
            if match:
                target.write(f"NETS {int(match.group(1)) + len(new_nets)} ;\n")
                for net in new_nets:
                    target.write(f"    - {net} {' '.join(nets.pop(net))} + USE SIGNAL ;\n")
                continue
            match = re.match(r"^(    - (\S+) )", line)
            if match and match.group(2) in nets:
                line = match.group(1) + " ".join(nets[match.group(2)]) + " " + line[match.end():]
                joined.add(match.group(2))
            target.write(line)
    if joined != set(nets):
        fail(f"nets {sorted(set(nets) - joined)} not in the DEF")

    instances = "".join(f" {cell} {instance} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});\n"
                        for instance, cell, pins in cells)
    end = netlist.rindex("endmodule")
    with open(os.path.join(folder, "6_final.v"), "w") as target:
        target.write(netlist[:end] + "".join(f" wire {net};\n" for net in new_nets) + instances + netlist[end:])
    link = os.path.join(folder, "6_final.spef")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(results, "6_final.spef")), link)
    print(f"{name}: {', '.join(instance for instance, _, _ in cells)} in place of {len(removed)} fill cells at "
          f"({run[0][1] / units:.3f}, {y / units:.3f}) um")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    results, out = sys.argv[1], sys.argv[2]
    lines = open(os.path.join(results, "6_final.def")).readlines()
    netlist = open(os.path.join(results, "6_final.v")).read()
    units = next((int(line.split()[3]) for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")), None)
    if not units:
        fail("no units in the DEF")
    widths = lef_widths(units)

    tied = {pin: TIE_NET for pin in ("CLK", "D", "SE", "SI")}
    spare = ("spare_m001_ff0", FLOP_CELL, tied)
    write_case(results, out, "tied", lines, netlist, units, widths, [spare])
    write_case(results, out, "ordinary_tied", lines, netlist, units, widths, [spare, ("case_flop", FLOP_CELL, tied)])
    write_case(results, out, "spare_real_pin", lines, netlist, units, widths,
               [spare, ("spare_m001_ff1", FLOP_CELL, dict(tied, D=design_net(netlist)))])
    foreign = {pin: "case_lo" for pin in tied}
    write_case(results, out, "foreign_tie", lines, netlist, units, widths,
               [spare, ("case_tielo", TIE_CELL, {"L": "case_lo"}), ("spare_m001_ff1", FLOP_CELL, foreign)])

if __name__ == "__main__":
    main()
