#!/usr/bin/env python3
"""Places the spare modules of release 1.2 on a free-site map of the routed release 1.1 layout.

A staggered lattice over the standard-cell area gives each module a target point, with a finer lattice over the
two register blocks and the coherence pipeline. Each module goes whole into the nearest gap of free sites (fill and
decap count as free), packed into a few abutting rows. Modules are then added at the worst-covered point until
every point of the standard-cell area has each spare kind within the target distance.

usage: plan.py DEF MODULE_JSON OUT_DIR [AVOID_TXT] LEF...
"""

import json
import math
import re
import sys

import numpy as np

FREE_MASTERS = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7")

# Lattice pitch in um: row pitch of the staggered lattice, and the finer one over the busy blocks
LATTICE_PITCH = 11.0
DENSE_PITCH = 8.5
# The plan's radius less what the kinds' spread inside a module and the snapping to a gap can take
COVER_TARGET = 14.25
DENSE_TARGET = 14.25
SAMPLE_PITCH = 0.5
# Module windows, width in um by rows, tried smallest first, and how far from its target a window may lie
WINDOWS = [(4.0, 6), (6.0, 8), (8.0, 10), (10.0, 14)]
SEARCH_UM = 20.0
# M2 wires over a site, of the six tracks a row holds, from which its pins count as shut in
M2_TRACKS_BUSY = 4
M2_END_SITES = 2
FLOP_REACH_UM = 6.0
BANDS = 15
# Channels, between two macros or a macro and the core edge, narrower than this are no standard-cell area
CHANNEL_UM = 12.0

DENSE_GROUPS = {
    "core register block": r"^u_coherence\.(reg_rdata|stale_drops|snoop_hits|resends|ownership_errors|"
                           r"bank_conflicts|retired_count|acks_seen|wait_count|out_live_peak|arr_live_peak|"
                           r"tile_credit_wait|core_window)",
    "link register block": r"^u_link_regs\.",
    "coherence pipeline": r"^u_coherence\.(queue_|skid_|accept_|arr_key|snoop_key|resend_|arr_write_index|"
                          r"done_pending|issued|waiting)",
}


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    layers = {}
    m2_bands = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            inputs = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "INPUT":
                    inputs.append(pin.group(1))
            pins[name] = inputs
            layers[name] = set(re.findall(r"LAYER (\w+)", body))
            bands = []
            for block in re.findall(r"LAYER M2 ;(.*?)(?=LAYER|\Z)", body, re.S):
                for rect in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", block):
                    bands.append((float(rect[1]), float(rect[3])))
            m2_bands[name] = bands
    return sizes, pins, layers, m2_bands


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(row.group(2)), int(row.group(3)), row.group(4), int(row.group(5)), int(row.group(6))))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for comp in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", comp.group(3))
        if not place:
            raise SystemExit(f"plan: component {comp.group(1)} has no place")
        cells.append((comp.group(1), comp.group(2), int(place.group(2)), int(place.group(3)), place.group(4)))
    return units, rows, cells


class SiteMap:
    """Rows by height index, sites by column index, over one grid for the whole core"""

    def __init__(self, units, rows, cells, sizes):
        self.units = units
        self.site = rows[0][4]
        self.height = round(sizes_height(sizes) * units)
        self.x0 = min(r[0] for r in rows)
        self.y0 = min(r[1] for r in rows)
        self.columns = max((r[0] - self.x0) // self.site + r[3] for r in rows)
        self.row_count = max((r[1] - self.y0) // self.height for r in rows) + 1
        self.available = np.zeros((self.row_count, self.columns), bool)
        self.orient = {}
        for x, y, orient, count, step in rows:
            row = (y - self.y0) // self.height
            column = (x - self.x0) // self.site
            self.available[row, column:column + count] = True
            self.orient[row] = orient
        self.used = np.zeros_like(self.available)
        for name, master, x, y, orient in cells:
            if FREE_MASTERS.match(master):
                continue
            width, height = sizes[master]
            self.mark(x, y, round(width * units), round(height * units))

    def mark(self, x, y, width, height):
        row_first = (y - self.y0) // self.height
        row_last = (y + height - 1 - self.y0) // self.height
        column_first = max(0, (x - self.x0) // self.site)
        column_last = min(self.columns - 1, (x + width - 1 - self.x0) // self.site)
        if row_last < 0 or row_first >= self.row_count or column_last < column_first:
            return
        self.used[max(0, row_first):min(self.row_count, row_last + 1), column_first:column_last + 1] = True

    def free(self):
        return self.available & ~self.used

    def um(self, column, row):
        return ((self.x0 + column * self.site) / self.units, (self.y0 + row * self.height) / self.units)


def routing_blockage(path, site_map):
    """Sites under signal wiring of M1, or under M2 wiring on M2_TRACKS_BUSY tracks or more, where a spare's pins
    would find no way in"""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    shapes = {"M1": [], "M2": []}
    half = 9
    for layer, x, y, x2, y2 in re.findall(r"(?:ROUTED|NEW) (M1|M2) (?:TAPER )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                          section):
        x, y = int(x), int(y)
        x2 = x if x2 == "*" else int(x2)
        y2 = y if y2 == "*" else int(y2)
        shapes[layer].append((min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))
    for layer, x, y, via in re.findall(r"(?:ROUTED|NEW) (M1|M2) (?:TAPER )?\( (-?\d+) (-?\d+) \) (VIA\w*)", section):
        x, y = int(x), int(y)
        shapes[layer].append((x - half, y - half, x + half, y + half))
        if layer == "M1":
            shapes["M2"].append((x - half, y - half, x + half, y + half))
    for layer, x, y, dx1, dy1, dx2, dy2 in re.findall(
            r"(?:ROUTED|NEW) (M1|M2) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", section):
        x, y = int(x), int(y)
        shapes[layer].append((x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))

    def spans(boxes):
        boxes = np.array(boxes, np.int64)
        row = (((boxes[:, 1] + boxes[:, 3]) // 2) - site_map.y0) // site_map.height
        first = np.clip((boxes[:, 0] - site_map.x0) // site_map.site, 0, site_map.columns - 1)
        last = np.clip((boxes[:, 2] - 1 - site_map.x0) // site_map.site, 0, site_map.columns - 1)
        keep = (row >= 0) & (row < site_map.row_count)
        count = np.zeros((site_map.row_count, site_map.columns + 1), np.int32)
        np.add.at(count, (row[keep], first[keep]), 1)
        np.add.at(count, (row[keep], last[keep] + 1), -1)
        return np.cumsum(count, axis=1)[:, :-1]

    m2 = spans(shapes["M2"])
    blocked = (spans(shapes["M1"]) > 0) | (m2 >= M2_TRACKS_BUSY)

    # M2 wiring by height band inside its row, widened by one band and by M2_END_SITES sites at each end, for
    # cells that have M2 shapes of their own
    bands = np.zeros((BANDS, site_map.row_count, site_map.columns + 1), np.int32)
    boxes = np.array(shapes["M2"], np.int64)
    band_height = site_map.height / BANDS
    row = ((boxes[:, 1] + boxes[:, 3]) // 2 - site_map.y0) // site_map.height
    bottom = site_map.y0 + row * site_map.height
    low = np.maximum(0, ((boxes[:, 1] - bottom) // band_height).astype(np.int64) - 1)
    high = np.minimum(BANDS - 1, ((boxes[:, 3] - 1 - bottom) // band_height).astype(np.int64) + 1)
    first = np.clip((boxes[:, 0] - site_map.x0) // site_map.site - M2_END_SITES, 0, site_map.columns - 1)
    last = np.clip((boxes[:, 2] - 1 - site_map.x0) // site_map.site + M2_END_SITES, 0, site_map.columns - 1)
    inside = (row >= 0) & (row < site_map.row_count)
    for band in range(BANDS):
        hit = inside & (low <= band) & (high >= band)
        np.add.at(bands[band], (row[hit], first[hit]), 1)
        np.add.at(bands[band], (row[hit], last[hit] + 1), -1)
    m2_bands_used = np.cumsum(bands, axis=2)[:, :, :-1] > 0
    return blocked, m2_bands_used, len(shapes["M1"]), len(shapes["M2"])


def sizes_height(sizes):
    return sizes["INVx1_ASAP7_75t_R"][1]


def lattice(bounds, pitch):
    """Staggered lattice whose rows and columns start on the edges of the box, so that every point of the box lies
    within one pitch (Manhattan) of a lattice point; a last row or column past an edge is drawn back onto it"""
    x_low, y_low, x_high, y_high = bounds
    rows = math.ceil((y_high - y_low) / pitch)
    points = []
    for row in range(rows + 1):
        y = min(y_low + row * pitch, y_high)
        x = x_low + (pitch if row % 2 else 0)
        while True:
            points.append((min(x, x_high), y))
            if x >= x_high:
                break
            x += 2 * pitch
    return points


def box_of(cells, pattern, units):
    expression = re.compile(pattern)
    xs = [c[2] / units for c in cells if expression.search(c[0])]
    ys = [c[3] / units for c in cells if expression.search(c[0])]
    if len(xs) < 4:
        raise SystemExit(f"plan: too few cells match {pattern}")
    return (float(np.percentile(xs, 10)), float(np.percentile(ys, 10)),
            float(np.percentile(xs, 90)), float(np.percentile(ys, 90)))


def channels(cells, sizes, units, core):
    """Rectangles (um) of the narrow channels beside the macros"""
    macros = []
    for name, master, x, y, orient in cells:
        if master.startswith("fake"):
            width, height = sizes[master]
            macros.append((x / units, y / units, x / units + width, y / units + height))
    x_low, y_low, x_high, y_high = core
    found = []
    edges = macros + [(x_low - 1, y_low, x_low, y_high), (x_high, y_low, x_high + 1, y_high),
                      (x_low, y_low - 1, x_high, y_low), (x_low, y_high, x_high, y_high + 1)]
    for first in macros:
        for second in edges:
            if first is second:
                continue
            # side by side
            if second[0] >= first[2] and second[0] - first[2] <= CHANNEL_UM:
                bottom, top = max(first[1], second[1]), min(first[3], second[3])
                if top > bottom:
                    found.append((first[2], bottom, second[0], top))
            if first[0] >= second[2] and first[0] - second[2] <= CHANNEL_UM:
                bottom, top = max(first[1], second[1]), min(first[3], second[3])
                if top > bottom:
                    found.append((second[2], bottom, first[0], top))
            # one above the other
            if second[1] >= first[3] and second[1] - first[3] <= CHANNEL_UM:
                left, right = max(first[0], second[0]), min(first[2], second[2])
                if right > left:
                    found.append((left, first[3], right, second[1]))
            if first[1] >= second[3] and first[1] - second[3] <= CHANNEL_UM:
                left, right = max(first[0], second[0]), min(first[2], second[2])
                if right > left:
                    found.append((left, second[3], right, first[1]))
    return found


def sample_points(site_map):
    """Points of the standard-cell area, on a grid of SAMPLE_PITCH"""
    units = site_map.units
    points = []
    for row in range(site_map.row_count):
        columns = np.flatnonzero(site_map.available[row])
        if not len(columns):
            continue
        # each run of available sites
        breaks = np.flatnonzero(np.diff(columns) > 1)
        starts = np.concatenate(([columns[0]], columns[breaks + 1]))
        ends = np.concatenate((columns[breaks], [columns[-1]]))
        y_low = (site_map.y0 + row * site_map.height) / units
        for y in (y_low + 0.25 * site_map.height / units, y_low + 0.75 * site_map.height / units):
            for start, end in zip(starts, ends):
                x_low = (site_map.x0 + start * site_map.site) / units
                x_high = (site_map.x0 + (end + 1) * site_map.site) / units
                xs = np.arange(x_low, x_high + 1e-9, SAMPLE_PITCH)
                if xs[-1] < x_high - 1e-6:
                    xs = np.append(xs, x_high)
                points.append(np.column_stack((xs, np.full(len(xs), y))))
    return np.concatenate(points)


def distances(points, boxes):
    """Manhattan distance from each point to the nearest box (x1, y1, x2, y2)"""
    best = np.full(len(points), np.inf)
    boxes = np.asarray(boxes)
    for start in range(0, len(boxes), 64):
        chunk = boxes[start:start + 64]
        dx = np.maximum(0, np.maximum(chunk[None, :, 0] - points[:, None, 0], points[:, None, 0] - chunk[None, :, 2]))
        dy = np.maximum(0, np.maximum(chunk[None, :, 1] - points[:, None, 1], points[:, None, 1] - chunk[None, :, 3]))
        best = np.minimum(best, (dx + dy).min(axis=1))
    return best


def main():
    def_path, module_path, out_dir = sys.argv[1:4]
    lefs = [path for path in sys.argv[4:] if path.endswith(".lef")]
    sizes, input_pins, layers, m2_bands = read_lef_sizes(lefs)
    module = json.load(open(module_path))
    units, rows, cells = read_def(def_path, sizes)
    site_map = SiteMap(units, rows, cells, sizes)

    # The module's cells: its logic, then as many tie cells of each level as keep every tie at the load limit
    members = []
    loads = {"low": [], "high": []}
    for name, master, kind, level in module["cells"]:
        if master not in sizes:
            raise SystemExit(f"plan: no LEF size for {master}")
        members.append({"cell": name, "master": master, "kind": kind, "level": level})
        loads[level] += [(name, pin) for pin in input_pins[master]]
    ties = []
    for level in ("low", "high"):
        count = math.ceil(len(loads[level]) / module["max_tie_loads"])
        for index in range(count):
            share = loads[level][index::count]
            ties.append({"cell": f"tie{level[:2]}{index}", "master": module["ties"][level], "kind": f"tie_{level}",
                         "net": f"{level[:2]}{index}", "loads": share})
            members.append({"cell": f"tie{level[:2]}{index}", "master": module["ties"][level],
                            "kind": f"tie_{level}", "level": None})
    site = site_map.site
    widths = [round(sizes[m["master"]][0] * units) // site for m in members]

    # Targets: the staggered lattice, and the finer one over the busy blocks
    blocked, m2_bands_used, m1_shapes, m2_shapes = routing_blockage(def_path, site_map)
    # sites where a flop's own M2 shapes, in the row's orientation, would meet 1.1 wiring
    flop_master = module["cells"][0][1]
    height_um = site_map.height / units
    m2_near = np.zeros((site_map.row_count, site_map.columns), bool)
    for row in range(site_map.row_count):
        for low, high in m2_bands[flop_master]:
            if site_map.orient.get(row) == "FS":
                low, high = height_um - high, height_um - low
            for band in range(int(low / height_um * BANDS), min(BANDS - 1, int(high / height_um * BANDS)) + 1):
                m2_near[row] |= m2_bands_used[band, row]
    # windows where an earlier round left a pin with no way in
    avoided = 0
    if len(sys.argv) > 4 and sys.argv[4].endswith(".txt"):
        for line in open(sys.argv[4]):
            x1, y1, x2, y2 = (float(v) for v in line.split())
            first_column = max(0, int((x1 * units - site_map.x0) // site))
            last_column = int((x2 * units - site_map.x0) // site)
            first_row = max(0, int((y1 * units - site_map.y0) // site_map.height))
            last_row = int((y2 * units - site_map.y0) // site_map.height)
            blocked[first_row:last_row + 1, first_column:last_column + 1] = True
            avoided += 1
    free = site_map.free() & ~blocked
    free_of_wiring = int(free.sum())
    standard_area = site_map.available
    rows_with_sites = np.flatnonzero(standard_area.any(axis=1))
    columns_with_sites = np.flatnonzero(standard_area.any(axis=0))
    low_x, low_y = site_map.um(columns_with_sites[0], rows_with_sites[0])
    high_x, high_y = site_map.um(columns_with_sites[-1] + 1, rows_with_sites[-1] + 1)
    dense_boxes = {name: box_of(cells, pattern, units) for name, pattern in DENSE_GROUPS.items()}
    targets = [("dense", p, name) for name, box in dense_boxes.items() for p in lattice(box, DENSE_PITCH)]
    targets += [("lattice", (x, y), "") for x, y in lattice((low_x, low_y, high_x, high_y), LATTICE_PITCH)
                if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in dense_boxes.values())]

    # A lattice point with no standard-cell site near it is dropped
    points = sample_points(site_map)
    channel_boxes = channels(cells, sizes, units, (low_x, low_y, high_x, high_y))
    inside = np.zeros(len(points), bool)
    for x1, y1, x2, y2 in channel_boxes:
        inside |= (points[:, 0] >= x1) & (points[:, 0] <= x2) & (points[:, 1] >= y1) & (points[:, 1] <= y2)
    points = points[~inside]
    placed = []

    total_sites = sum(widths)
    order = sorted(range(len(members)), key=lambda i: -widths[i])
    m2_cells = [i for i in order if "M2" in layers[members[i]["master"]]]
    other_cells = [i for i in order if i not in m2_cells]
    integral = np.zeros((free.shape[0] + 1, free.shape[1] + 1), np.int32)

    def refresh_integral():
        integral[1:, 1:] = np.cumsum(np.cumsum(free, axis=0), axis=1)

    def pack_window(row, column, row_count, columns):
        """Each cell into a run of free sites of the window, widest first, into the run it fills best; cells with
        M2 shapes first, into runs with no M2 wire near"""
        # the flops may reach a little past the window, where rows without M2 wiring are scarce
        reach_rows = round(FLOP_REACH_UM * units / site_map.height / 2)
        reach_columns = round(FLOP_REACH_UM * units / site)
        top, left = max(0, row - reach_rows), max(0, column - reach_columns)
        bottom = min(site_map.row_count, row + row_count + reach_rows)
        right = min(site_map.columns, column + columns + reach_columns)
        inner = np.zeros((bottom - top, right - left), bool)
        inner[row - top:row - top + row_count, column - left:column - left + columns] = True
        local = free[top:bottom, left:right] & inner
        clear = free[top:bottom, left:right] & ~m2_near[top:bottom, left:right]
        row, column, row_count = top, left, bottom - top

        def runs_of(sites):
            runs = []
            for offset in range(row_count):
                edges = np.diff(np.concatenate(([0], sites[offset].astype(np.int8), [0])))
                for start, end in zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)):
                    runs.append((offset, start, end - start))
            return runs

        placement = []
        for group in (m2_cells, other_cells):
            for index in group:
                fitting = [run for run in runs_of(clear if index in m2_cells else local) if run[2] >= widths[index]]
                if not fitting:
                    return None
                offset, start, length = min(fitting, key=lambda r: r[2])
                local[offset, start:start + widths[index]] = False
                clear[offset, start:start + widths[index]] = False
                placement.append((index, row + offset, column + start))
        return placement, (top, left, bottom, right)

    refresh_integral()
    missed = []

    def place_at(x_um, y_um, reason):
        """The module into the nearest window whose free sites hold it, smaller windows preferred"""
        best = None
        for penalty, (width_um, row_count) in enumerate(WINDOWS):
            columns = round(width_um * units / site)
            row_step, column_step = 2, 20
            centre_row = (y_um * units - site_map.y0) / site_map.height - row_count / 2
            centre_column = (x_um * units - site_map.x0) / site * 1.0 - columns / 2
            reach_rows = round(SEARCH_UM * units / site_map.height)
            reach_columns = round(SEARCH_UM * units / site)
            candidates = []
            for row in range(max(0, round(centre_row) - reach_rows), min(site_map.row_count - row_count,
                             round(centre_row) + reach_rows) + 1, row_step):
                for column in range(max(0, round(centre_column) - reach_columns),
                                    min(site_map.columns - columns, round(centre_column) + reach_columns) + 1,
                                    column_step):
                    distance = (abs(row - centre_row) * site_map.height + abs(column - centre_column) * site) / units
                    candidates.append((distance, row, column))
            candidates.sort()
            for distance, row, column in candidates:
                if best is not None and distance + penalty >= best[0]:
                    break
                count = (integral[row + row_count, column + columns] - integral[row, column + columns]
                         - integral[row + row_count, column] + integral[row, column])
                if count < total_sites:
                    continue
                packed = pack_window(row, column, row_count, columns)
                if packed:
                    best = (distance + penalty, distance, packed)
                    break
        if best is None:
            missed.append((x_um, y_um, reason))
            return False
        score, distance, (packing, (top, left, bottom, right)) = best
        cell_rows = [p[1] for p in packing]
        cell_columns = [p[2] for p in packing] + [p[2] + widths[p[0]] for p in packing]
        row, row_count = min(cell_rows), max(cell_rows) + 1 - min(cell_rows)
        column, columns = min(cell_columns), max(cell_columns) - min(cell_columns)
        freed = free[row:row + row_count, column:column + columns].copy()
        free[row:row + row_count, column:column + columns] = False
        refresh_integral()
        name = f"m{len(placed) + 1:03d}"
        placement = []
        for index, cell_row, cell_column in sorted(packing, key=lambda p: (p[1], p[2])):
            x, y = site_map.x0 + cell_column * site, site_map.y0 + cell_row * site_map.height
            placement.append(dict(members[index], x=x, y=y, orient=site_map.orient[cell_row],
                                  width=widths[index] * site, height=site_map.height))
        window = (site_map.x0 + column * site, site_map.y0 + row * site_map.height,
                  site_map.x0 + (column + columns) * site, site_map.y0 + (row + row_count) * site_map.height)
        placed.append({"module": name, "reason": reason, "target": (x_um, y_um), "shift_um": distance,
                       "window": window, "cells": placement, "sites": (row, column, row + row_count, column + columns),
                       "freed": freed})
        return True

    for kind, (x, y), group in targets:
        near = np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)
        if near.min() > LATTICE_PITCH:
            continue
        place_at(x, y, f"{kind} {group}".strip())

    # Worst-covered points get a module of their own until each kind is within the target everywhere, the closer
    # target inside the busy blocks
    kinds = sorted({m["kind"] for m in members if m["level"] is not None})
    in_dense = np.zeros(len(points), bool)
    for x1, y1, x2, y2 in dense_boxes.values():
        in_dense |= (points[:, 0] >= x1) & (points[:, 0] <= x2) & (points[:, 1] >= y1) & (points[:, 1] <= y2)
    limit = np.where(in_dense, DENSE_TARGET, COVER_TARGET)

    def kind_boxes(entry, kind):
        return [(c["x"] / units, c["y"] / units, (c["x"] + c["width"]) / units, (c["y"] + c["height"]) / units)
                for c in entry["cells"] if c["kind"] == kind]

    def reach_of(entries, selection):
        return {kind: distances(points[selection], [box for e in entries for box in kind_boxes(e, kind)])
                for kind in kinds}

    everywhere = np.ones(len(points), bool)
    relaxed = set()
    given_up = []
    reach = reach_of(placed, everywhere)
    rounds = 0
    while True:
        excess = np.max([reach[kind] / limit for kind in kinds], axis=0)
        worst = int(excess.argmax())
        if excess[worst] <= 1.0:
            break
        rounds += 1
        if rounds > 400:
            raise SystemExit(f"plan: {len(placed)} modules, a kind still {excess[worst]:.2f} of its target at "
                             f"({points[worst][0]:.1f}, {points[worst][1]:.1f})")
        if not place_at(float(points[worst][0]), float(points[worst][1]), "fill-in"):
            # No window near enough: inside a busy block the point and its neighbours fall back to the general
            # target; elsewhere the point stays as it is. Both are reported.
            near = np.abs(points[:, 0] - points[worst][0]) + np.abs(points[:, 1] - points[worst][1]) < 3.0
            if limit[worst] < COVER_TARGET:
                relaxed.update(np.flatnonzero(near & (limit < COVER_TARGET)).tolist())
                limit[near & (limit < COVER_TARGET)] = COVER_TARGET
            else:
                given_up.append(worst)
                limit[worst] = np.inf
            continue
        added = reach_of(placed[-1:], everywhere)
        if max(float(added[kind][worst]) for kind in kinds) > excess[worst] * limit[worst]:
            # the nearest window that holds a module lies too far to help this point
            undone = placed.pop()
            top, left, bottom, right = undone["sites"]
            free[top:bottom, left:right] = undone["freed"]
            refresh_integral()
            near = np.abs(points[:, 0] - points[worst][0]) + np.abs(points[:, 1] - points[worst][1]) < 3.0
            given_up.append(worst)
            limit[near] = np.inf
            continue
        reach = {kind: np.minimum(reach[kind], added[kind]) for kind in kinds}

    # Modules that the others make redundant are taken out again, fill-ins and lattice alike
    pruned = 0
    for entry in sorted(placed, key=lambda e: (e["reason"] != "fill-in", e["shift_um"]), reverse=True):
        x1, y1, x2, y2 = (v / units for v in entry["window"])
        local = ((points[:, 0] > x1 - SEARCH_UM) & (points[:, 0] < x2 + SEARCH_UM)
                 & (points[:, 1] > y1 - SEARCH_UM) & (points[:, 1] < y2 + SEARCH_UM))
        others = [e for e in placed if e is not entry and e["window"][0] / units < x2 + 2 * SEARCH_UM
                  and e["window"][2] / units > x1 - 2 * SEARCH_UM and e["window"][1] / units < y2 + 2 * SEARCH_UM
                  and e["window"][3] / units > y1 - 2 * SEARCH_UM]
        if not others:
            continue
        reach = reach_of(others, local)
        if max(float((reach[kind] / limit[local]).max()) for kind in kinds) <= 1.0:
            placed.remove(entry)
            pruned += 1

    # Names in order of place, bottom row first
    placed.sort(key=lambda e: (round(e["window"][1] / units / 10), e["window"][0]))
    for index, entry in enumerate(placed):
        entry["module"] = f"m{index + 1:03d}"
    final_reach = reach_of(placed, everywhere)

    # Fill and decap that the windows overlap
    removed = []
    for name, master, x, y, orient in cells:
        if not FREE_MASTERS.match(master):
            continue
        width, height = round(sizes[master][0] * units), round(sizes[master][1] * units)
        for entry in placed:
            x1, y1, x2, y2 = entry["window"]
            if not (x < x2 and x + width > x1 and y < y2 and y + height > y1):
                continue
            if any(x < c["x"] + c["width"] and x + width > c["x"] and y < c["y"] + c["height"] and y + height > c["y"]
                   for c in entry["cells"]):
                removed.append(name)
                break

    # Outputs: the placement for the layout tool, the map, and a summary
    with open(f"{out_dir}/spare_plan.tcl", "w") as handle:
        handle.write("# Generated by spare/plan.py from the release 1.1 layout; do not edit\n")
        handle.write("set spare_modules {\n")
        for entry in placed:
            cell_lines = " ".join(f"{{{c['cell']} {c['master']} {c['x']} {c['y']} {c['orient']}}}"
                                  for c in entry["cells"])
            handle.write(f"  {{{entry['module']} {{{cell_lines}}}}}\n")
        handle.write("}\nset spare_ties {\n")
        for tie in ties:
            pins = " ".join(f"{{{cell} {pin}}}" for cell, pin in tie["loads"])
            handle.write(f"  {{{tie['cell']} {tie['net']} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set spare_fill_removed {\n")
        for index in range(0, len(removed), 8):
            handle.write("  " + " ".join("{" + n + "}" for n in removed[index:index + 8]) + "\n")
        handle.write("}\n")
    with open(f"{out_dir}/spare_map.csv", "w") as handle:
        handle.write("module,cell,master,kind,x_um,y_um,width_um,height_um,orient\n")
        for entry in placed:
            for c in entry["cells"]:
                handle.write(f"{entry['module']},spare_{entry['module']}_{c['cell']},{c['master']},{c['kind']},"
                             f"{c['x'] / units:.3f},{c['y'] / units:.3f},{c['width'] / units:.3f},"
                             f"{c['height'] / units:.3f},{c['orient']}\n")
    cells_per_module = len(members)
    summary = {
        "modules": len(placed),
        "cells_per_module": cells_per_module,
        "cells": len(placed) * cells_per_module,
        "area_um2": round(len(placed) * sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in members), 2),
        "lattice_modules": sum(1 for e in placed if e["reason"].startswith("lattice")),
        "dense_modules": sum(1 for e in placed if e["reason"].startswith("dense")),
        "fill_in_modules": sum(1 for e in placed if e["reason"].startswith("fill-in")),
        "pruned_modules": pruned,
        "fill_removed": len(removed),
        "windows_avoided": avoided,
        "dense_points_relaxed": len(relaxed),
        "points_given_up": [[round(float(v), 2) for v in points[i]] for i in given_up],
        "sites_free": int(site_map.free().sum()),
        "sites_free_of_wiring": free_of_wiring,
        "targets_without_window": len(missed),
        "largest_shift_um": round(max(e["shift_um"] for e in placed), 2),
        "worst_reach_um": {kind: round(float(final_reach[kind].max()), 2) for kind in kinds},
        "worst_reach_dense_um": {kind: round(float(final_reach[kind][in_dense].max()), 2) for kind in kinds},
        "row_area_um2": round(float(standard_area.sum()) * site * site_map.height / units ** 2, 1),
        "module_list": [[e["module"], e["reason"], [round(v / units, 2) for v in e["window"]],
                         [round(v, 2) for v in e["target"]], round(e["shift_um"], 2)] for e in placed],
        "dense_boxes": {name: [round(v, 1) for v in box] for name, box in dense_boxes.items()},
        "channels": [[round(v, 3) for v in box] for box in channel_boxes],
        "channel_points_left_out": int(inside.sum()),
        "sample_points": len(points),
    }
    json.dump(summary, open(f"{out_dir}/spare_plan.json", "w"), indent=1)
    print(f"spare plan: {summary['modules']} modules of {cells_per_module} cells "
          f"({summary['lattice_modules']} lattice, {summary['dense_modules']} dense, "
          f"{summary['fill_in_modules']} fill-in, {pruned} taken out again), {summary['cells']} cells, {summary['area_um2']} um2, "
          f"largest shift {summary['largest_shift_um']} um, worst reach {max(summary['worst_reach_um'].values())} um")


if __name__ == "__main__":
    main()
