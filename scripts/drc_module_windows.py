#!/usr/bin/env python3
"""Which spare modules lie inside the windows that a sign-off DRC draw covered.

usage: drc_module_windows.py DRC_FOLDER SPARE_MAP  (run with the Python that has the klayout module)
"""

import collections
import csv
import glob
import sys

import klayout.db as db

VIA_LAYERS = [(21, 0), (25, 0), (35, 0)]

folder, map_path = sys.argv[1:3]
windows = []
for path in sorted(glob.glob(f"{folder}/window*.gds")):
    layout = db.Layout()
    layout.read(path)
    # The clip keeps whole wires and supply straps that cross it, so its extent is read from the via layers, whose
    # shapes the clip cuts to the window
    box = db.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += layout.top_cell().dbbox_per_layer(index)
    if box.empty():
        sys.exit(f"FAIL no via shapes in {path}")
    windows.append((box.left, box.bottom, box.right, box.top))
if not windows:
    sys.exit(f"FAIL no window*.gds in {folder}")

modules = collections.defaultdict(list)
for row in csv.DictReader(open(map_path)):
    x, y = float(row["x_um"]), float(row["y_um"])
    modules[row["module"]].append((x, y, x + float(row["width_um"]), y + float(row["height_um"])))
if not modules:
    sys.exit(f"FAIL no modules in {map_path}")

covered, partly = [], []
for name, cells in sorted(modules.items()):
    inside = [any(w[0] <= c[0] and c[2] <= w[2] and w[1] <= c[1] and c[3] <= w[3] for w in windows) for c in cells]
    if all(inside):
        covered.append(name)
    elif any(inside):
        partly.append(name)
print(f"{len(windows)} windows drawn; {len(covered)} of {len(modules)} modules wholly inside them, "
      f"{len(partly)} partly")
print("covered: " + " ".join(covered))
print("partly: " + " ".join(partly))
