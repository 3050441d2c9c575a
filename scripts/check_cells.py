#!/usr/bin/env python3
"""SLVT share and utilization of the final DEF, with cell sizes from the kit's LEFs.

Usage: scripts/check_cells.py [FLOW_RESULTS]   (default build/flow; reads FLOW_RESULTS/6_final.def)
"""

import os
import re
import sys

SLVT_LIMIT_PCT = 35.0
# The specification gives no ceiling for the routed design; this is the floorplan targets' ceiling
UTILIZATION_LIMIT_PCT = 75.0

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")


def give_up(text):
    print("CHECK cells not_run - FAIL")
    print(f"  {text}")
    sys.exit(1)


def lef_sizes(paths):
    """Width, height and whether a block, for every macro and site."""
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            give_up(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                give_up(f"{name} in {path} has no SIZE")
            block = re.search(r"^\s*CLASS BLOCK", body, re.M) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
        for name, body in re.findall(r"^SITE (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                give_up(f"site {name} in {path} has no SIZE")
            sizes[f"site {name}"] = (float(size.group(1)), float(size.group(2)), False)
    return sizes


def read_def(path):
    """Rows, units and the master of every component."""
    units = None
    rows = []
    masters = {}
    try:
        handle = open(path)
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    with handle:
        section = None
        statement = ""
        declared = None
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    fields = line.split()
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    x, y = int(fields[3]), int(fields[4])
                    count_x, count_y = int(fields[7]), int(fields[9])
                    step_x, step_y = int(fields[11]), int(fields[12])
                    rows.append((fields[2], x, y, count_x, count_y, step_x, step_y))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                give_up(f"unparsed component in {path}: {' '.join(fields)[:120]}")
            masters[fields[1]] = fields[2]
        else:
            give_up(f"{path} ends inside or before its COMPONENTS section")
    if units is None or not rows:
        give_up(f"{path} has no units or no rows")
    if declared != len(masters):
        give_up(f"{path} declares {declared} components and lists {len(masters)}")
    return units, rows, masters


def main():
    results = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("FLOW_RESULTS", "build/flow")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_128x64")]
    sizes = lef_sizes(lefs)
    units, rows, masters = read_def(os.path.join(results, "6_final.def"))

    # Core: the rows' bounding box
    for row in rows:
        if f"site {row[0]}" not in sizes:
            give_up(f"row site {row[0]} is in no LEF")
    site_height = sizes[f"site {rows[0][0]}"][1]
    core_x0 = min(row[1] for row in rows) / units
    core_y0 = min(row[2] for row in rows) / units
    core_x1 = max(row[1] + row[3] * row[5] for row in rows) / units
    core_y1 = max(row[2] for row in rows) / units + site_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    counted = 0
    by_flavor = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0.0
    macro_area = 0.0
    physical = 0
    spares = 0
    for name, master in masters.items():
        if master not in sizes or master.startswith("site "):
            give_up(f"{name} is a {master}, which no LEF gives")
        width, height, block = sizes[master]
        if block:
            macro_area += width * height
            continue
        if not FILL.match(master):
            cell_area += width * height
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not flavor:
            give_up(f"{name} is a {master}, of no known threshold flavor")
        by_flavor[flavor.group(1)] += 1
        counted += 1
        spares += name.startswith("spare_")
    if not counted:
        give_up("no standard cells in the DEF")
    slvt = by_flavor["SL"]

    slvt_pct = 100.0 * slvt / counted
    core_pct = 100.0 * (cell_area + macro_area) / core_area
    free_pct = 100.0 * cell_area / (core_area - macro_area)
    failures = 0
    for figure, value, limit in (
        ("slvt_share_pct", slvt_pct, SLVT_LIMIT_PCT),
        ("utilization_core_pct", core_pct, UTILIZATION_LIMIT_PCT),
        ("utilization_free_pct", free_pct, UTILIZATION_LIMIT_PCT),
    ):
        verdict = "PASS" if value <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"CHECK {figure} {value:.1f} {limit:.0f} {verdict}")
    print(f"  {counted} standard cells counted ({by_flavor['R']} RVT, {by_flavor['L']} LVT, {slvt} SLVT), "
          f"{physical} fill, decap and tap cells left out, {spares} spare cells counted")
    print(f"  core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um = {core_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"standard cells with taps {cell_area:.0f} um2")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
