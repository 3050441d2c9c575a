#!/usr/bin/env python3
"""Spare modules of a routed layout against their definition: counts, spread, ties, loads and dont-touch.

Usage: scripts/check_spares.py FACTS MODULE_JSON

FACTS is what scripts/spare_facts.tcl dumps from the database. Spare cells are named spare_<module>_<cell>, tie
cells spare_<module>_tielo<i> and spare_<module>_tiehi<i>, driving spare_<module>_lo<i> and spare_<module>_hi<i>.
"""

import json
import math
import re
import sys

import numpy

GRID_UM = 0.5
# Channels narrower than this, between two macros or a macro and the core edge, are no standard-cell area
CHANNEL_UM = 12.0
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
SPARE_NAME = re.compile(r"^spare_(m\d+)_(\w+)$")
TIE_NAME = re.compile(r"^tie(lo|hi)(\d+)$")
FLOP = re.compile(r"^(SDF|DFF)")


def give_up(text):
    print("CHECK spare_check not_run - FAIL")
    print(f"  {text}")
    sys.exit(1)


def read_definition(path):
    try:
        definition = json.load(open(path))
        # name, master and kind, and the tie level of every input where a fourth field gives it
        levels = {"low": "lo", "high": "hi"}
        cells = {entry[0]: (entry[1], entry[2], levels.get(entry[3], "?") if len(entry) > 3 else None)
                 for entry in definition["cells"]}
        ties = {"lo": definition["ties"]["low"], "hi": definition["ties"]["high"]}
        limits = int(definition["max_tie_loads"]), float(definition["radius_um"]), int(definition["modules"])
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        give_up(f"cannot read the module definition {path}: {error!r}")
    if not cells or len(cells) != len(definition["cells"]):
        give_up(f"{path} lists no cells, or a cell name twice")
    if any(level not in (None, "lo", "hi") for _, _, level in cells.values()):
        give_up(f"{path} gives a tie level other than low or high")
    return cells, ties, limits


def read_facts(path):
    rows, macros, cells, pins, nets = [], [], {}, {}, {}
    ended = None
    fields_of = {"die": 5, "row": 6, "macro": 6, "cell": 9, "pin": 5, "net": 4, "member": 6, "end": 3}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up(f"cannot read the facts {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended is not None or fields_of.get(fields[0]) != len(fields):
            give_up(f"unparsed line {number} of {path}: {line[:120]}")
        try:
            if fields[0] == "row":
                rows.append([float(value) for value in fields[2:6]])
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[2:6]])
            elif fields[0] == "cell":
                name, master, box, status, dont_touch = fields[1], fields[2], fields[3:7], fields[7], fields[8]
                cells[name] = {"master": master, "box": [float(value) for value in box], "status": status,
                               "dont_touch": dont_touch == "1"}
            elif fields[0] == "pin":
                pins.setdefault(fields[1], []).append((fields[2], fields[3], None if fields[4] == "-" else fields[4]))
            elif fields[0] == "net":
                nets[fields[1]] = {"ports": int(fields[3]), "members": []}
            elif fields[0] == "member":
                nets[fields[1]]["members"].append(tuple(fields[2:6]))
            elif fields[0] == "end":
                ended = (int(fields[1]), int(fields[2]))
        except (ValueError, KeyError):
            give_up(f"unparsed line {number} of {path}: {line[:120]}")
    if ended != (len(cells), len(nets)):
        give_up(f"{path} ends early or does not add up (end {ended}, {len(cells)} cells, {len(nets)} nets)")
    if not rows:
        give_up(f"{path} has no placement rows")
    return rows, macros, cells, pins, nets


def channels(rows, macros):
    """Spans between two macros, or a macro and the edge of the rows, that face each other across less than
    CHANNEL_UM"""
    x_low, y_low = min(r[0] for r in rows), min(r[1] for r in rows)
    x_high, y_high = max(r[2] for r in rows), max(r[3] for r in rows)
    sides = macros + [[x_low - 1, y_low, x_low, y_high], [x_high, y_low, x_high + 1, y_high],
                      [x_low, y_low - 1, x_high, y_low], [x_low, y_high, x_high, y_high + 1]]
    found = []
    for first in macros:
        for second in sides:
            if first is second:
                continue
            for a, b in ((first, second), (second, first)):
                if 0 <= b[0] - a[2] <= CHANNEL_UM and min(a[3], b[3]) > max(a[1], b[1]):
                    found.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
                if 0 <= b[1] - a[3] <= CHANNEL_UM and min(a[2], b[2]) > max(a[0], b[0]):
                    found.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
    return found


def sample_points(rows):
    """Both long edges of every row at steps of at most GRID_UM; rows are thinner than a step."""
    points = set()
    for x0, y0, x1, y1 in rows:
        steps = max(1, math.ceil((x1 - x0) / GRID_UM - 1e-9))
        for index in range(steps + 1):
            x = round(x0 + (x1 - x0) * index / steps, 4)
            points.add((x, y0))
            points.add((x, y1))
    return numpy.array(sorted(points))


def farthest_point(points, boxes):
    """The sample point farthest, in Manhattan distance, from every box, its distance and the nearest box."""
    boxes = numpy.array(boxes)
    worst = (-1.0, None, None)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        x, y = chunk[:, :1], chunk[:, 1:]
        dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
        distance = dx + dy
        nearest = distance.argmin(axis=1)
        least = distance[numpy.arange(len(chunk)), nearest]
        index = int(least.argmax())
        if least[index] > worst[0]:
            worst = (float(least[index]), tuple(chunk[index]), int(nearest[index]))
    return worst


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    definition, ties, (max_loads, radius, modules_wanted) = read_definition(sys.argv[2])
    rows, macros, cells, pins, nets = read_facts(sys.argv[1])
    if not macros:
        give_up(f"{sys.argv[1]} has no macros")

    # Sort the cells named spare_* into spare cells, tie cells, repair buffers and strangers
    spares, tie_cells, strangers, repairs = {}, {}, [], []
    modules = set()
    for name, cell in cells.items():
        match = SPARE_NAME.match(name)
        if name.startswith("spare_repair_"):
            repairs.append(name)
            continue
        if not match:
            strangers.append(f"{name} ({cell['master']}) is named like no spare cell")
            continue
        module, member = match.groups()
        tie = TIE_NAME.match(member)
        if tie and cell["master"] == ties[tie.group(1)]:
            tie_cells[name] = (module, tie.group(1), tie.group(2))
        elif member in definition and definition[member][0] == cell["master"]:
            spares[name] = (module, member)
        else:
            strangers.append(f"{name} is a {cell['master']}, not a cell of the module")
            continue
        modules.add(module)

    failures = 0

    def report(name, value, limit, passed, notes=()):
        nonlocal failures
        failures += not passed
        print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}")
        for note in list(notes)[:5]:
            print(f"  {note}")
        if len(notes) > 5:
            print(f"  and {len(notes) - 5} more")

    # Counts
    report("spare_modules", len(modules), modules_wanted, len(modules) == modules_wanted)
    kinds = sorted({kind for _, kind, _ in definition.values()})
    per_module = {kind: sum(1 for _, cell_kind, _ in definition.values() if cell_kind == kind) for kind in kinds}
    for kind in kinds:
        found = sum(1 for _, member in spares.values() if definition[member][1] == kind)
        wanted = per_module[kind] * modules_wanted
        report(f"spare_count_{kind}", found, wanted, found == wanted)
    missing = sorted(f"{module} lacks {member}" for module in modules for member in definition
                     if f"spare_{module}_{member}" not in spares)
    for note in missing[:5]:
        print(f"  {note}")
    report("spare_cells_unknown", len(strangers), 0, not strangers, strangers)

    # Placement and dont-touch
    unplaced = sorted(name for name in list(spares) + list(tie_cells) if cells[name]["status"] not in PLACED)
    report("spare_unplaced", len(unplaced), 0, not unplaced, unplaced)
    loose = sorted(name for name in list(spares) + list(tie_cells) if not cells[name]["dont_touch"])
    report("spare_dont_touch_missing", len(loose), 0, not loose, loose)

    # Tie nets: the tie cell of the same index is the only driver
    tie_nets = {}
    for name, (module, level, index) in tie_cells.items():
        for pin, direction, net in pins.get(name, []):
            if direction == "output" and net == f"spare_{module}_{level}{index}":
                drivers = [member for member in nets[net]["members"] if member[3] in ("output", "inout")]
                if drivers == [(name, cells[name]["master"], pin, "output")] and not nets[net]["ports"]:
                    tie_nets[net] = (module, level, name)

    untied, loaded = [], []
    loads = {net: 0 for net in tie_nets}
    for name, (module, member) in spares.items():
        # Flops are tied low whatever the definition says
        level = "lo" if FLOP.match(cells[name]["master"]) else definition[member][2]
        for pin, direction, net in pins.get(name, []):
            if direction == "input":
                tie = tie_nets.get(net)
                if tie is None or tie[0] != module or (level and tie[1] != level):
                    wanted = {"lo": "tie-low", "hi": "tie-high", None: "tie"}[level]
                    untied.append(f"{name}/{pin} is on {net or 'no net'}, not a {wanted} net of {module}")
                else:
                    loads[net] += 1
            elif net is not None:
                others = [member for member in nets[net]["members"] if (member[0], member[2]) != (name, pin)]
                if others or nets[net]["ports"]:
                    loaded.append(f"{name}/{pin} drives {net}, with {len(others)} pins and "
                                  f"{nets[net]['ports']} ports on it")
    report("spare_inputs_untied", len(untied), 0, not untied, untied)
    report("spare_outputs_loaded", len(loaded), 0, not loaded, loaded)
    busiest = max(loads.items(), key=lambda item: item[1], default=(None, 0))
    over = sorted(f"{tie_nets[net][2]} drives {count} loads" for net, count in loads.items() if count > max_loads)
    report("spare_tie_loads_max", busiest[1], max_loads, busiest[1] <= max_loads, over)

    # Nothing but the tie cell and the inputs of its own module's spare cells on a tie net
    intruders = []
    for net, (module, _, tie_name) in tie_nets.items():
        for instance, master, pin, direction in nets[net]["members"]:
            if instance == tie_name or (spares.get(instance, ("",))[0] == module and direction == "input"):
                continue
            intruders.append(f"{instance}/{pin} ({master}) is on {net}")
    report("spare_tie_net_others", len(intruders), 0, not intruders, intruders)

    # Spread: from every point of the rows, less the narrow channels beside the macros, to the nearest cell of each
    # kind
    points = sample_points(rows)
    inside = numpy.zeros(len(points), bool)
    for x1, y1, x2, y2 in channels(rows, macros):
        inside |= (points[:, 0] >= x1) & (points[:, 0] <= x2) & (points[:, 1] >= y1) & (points[:, 1] <= y2)
    points = points[~inside]
    for kind in kinds:
        members = sorted(name for name, (_, member) in spares.items() if definition[member][1] == kind)
        if not members:
            report(f"spare_radius_{kind}", "none", f"{radius:.1f}", False, [f"no {kind} cell placed"])
            continue
        distance, (x, y), nearest = farthest_point(points, [cells[name]["box"] for name in members])
        report(f"spare_radius_{kind}", f"{distance:.2f}", f"{radius:.1f}", distance <= radius,
               [f"worst point ({x:.2f}, {y:.2f}) um, {distance:.2f} um from {members[nearest]}"])

    print(f"  {len(modules)} modules, {len(spares)} spare cells, {len(tie_cells)} tie cells, {len(repairs)} repair "
          f"buffers; {len(points)} points sampled on {len(rows)} rows at {GRID_UM} um or less, "
          f"{int(inside.sum())} in channels beside the macros left out")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
