#!/usr/bin/env python3
"""Copy of a routed DEF in which every routed net but the spare tie nets is special wiring, held by the router.

usage: hold_nets.py PLACED_DEF HELD_DEF TECH_LEF
"""

import re
import sys

TIE_NET = re.compile(r"^spare_m\d+_(lo|hi)\d+$")
POINT = r"\( (-?\d+|\*) (-?\d+|\*) \)"


def layer_widths(lef, units):
    """Default wire widths of the routing layers, in database units"""
    widths = {}
    for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(lef).read(), re.S | re.M):
        if re.search(r"TYPE ROUTING", body):
            widths[layer] = round(float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1)) * units)
    return widths


def convert_wiring(name, wiring, widths):
    """Regular wiring as special shapes: each segment a rectangle reaching half a width past its ends, each via
    at its point, each patch a rectangle"""
    shapes = []
    vias = []
    for line in re.split(r"\s(?=NEW )|^\s*\+ ROUTED ", wiring.strip()):
        line = line.strip()
        if not line:
            continue
        if line.startswith("NEW "):
            line = line[4:]
        tokens = line.replace("TAPER ", "").split()
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        width = widths[layer]
        half = width // 2
        segment = re.fullmatch(POINT + " " + POINT, rest)
        via = re.fullmatch(POINT + r" (\S+)", rest)
        patch = re.fullmatch(POINT + r" RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if segment:
            x1, y1 = int(segment.group(1)), int(segment.group(2))
            x2 = x1 if segment.group(3) == "*" else int(segment.group(3))
            y2 = y1 if segment.group(4) == "*" else int(segment.group(4))
            if x1 != x2 and y1 != y2:
                raise SystemExit(f"hold: diagonal segment on {name}: {line}")
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        elif patch:
            x, y = int(patch.group(1)), int(patch.group(2))
            dx1, dy1, dx2, dy2 = (int(patch.group(i)) for i in range(3, 7))
            shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif via:
            vias.append((layer, int(via.group(1)), int(via.group(2)), via.group(3)))
        else:
            raise SystemExit(f"hold: wiring of {name} not understood: {line}")
    parts = [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in shapes]
    if vias:
        routed = [f"{layer} 0 ( {x} {y} ) {via}" for layer, x, y, via in vias]
        parts.append("      + ROUTED " + "\n      NEW ".join(routed))
    return parts, len(shapes), len(vias)


def main():
    source, target, lef = sys.argv[1:4]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(lef, units)
    if not {"M1", "M2", "M3", "M4", "M5", "M6", "M7"} <= set(widths):
        raise SystemExit(f"hold: layer widths not found ({sorted(widths)})")

    nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    special_match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    entries = re.findall(r"^\s*- .*?;\s*$", nets_match.group(2), re.S | re.M)
    if len(entries) != int(nets_match.group(1)):
        raise SystemExit(f"hold: {len(entries)} net entries for NETS {nets_match.group(1)}")

    kept = []
    held = []
    shape_count = via_count = 0
    for entry in entries:
        header = re.match(r"\s*- (\S+)(.*?)(?=\n\s*\+ |\s*;\s*$)", entry, re.S)
        name = header.group(1)
        if TIE_NET.match(name):
            if "+ ROUTED" in entry:
                raise SystemExit(f"hold: tie net {name} is routed already")
            kept.append(entry)
            continue
        connections = " ".join(re.findall(r"\( \S+ \S+ \)", entry.split(" + ")[0]))
        use = re.search(r"\+ USE (\w+)", entry)
        wiring = re.search(r"\+ ROUTED (.*?)\s*;\s*$", entry, re.S)
        lines = [f"    - {name} {connections}".rstrip()]
        if wiring:
            parts, shapes, vias = convert_wiring(name, "+ ROUTED " + wiring.group(1), widths)
            lines += parts
            shape_count += shapes
            via_count += vias
        if use:
            lines.append(f"      + USE {use.group(1)}")
        held.append("\n".join(lines) + " ;")

    special_body = special_match.group(2) + "\n".join(held) + "\n"
    special_count = int(special_match.group(1)) + len(held)
    text = (text[:special_match.start()] + f"SPECIALNETS {special_count} ;\n" + special_body + "END SPECIALNETS\n"
            + text[special_match.end():])
    nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    text = (text[:nets_match.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
            + text[nets_match.end():])
    open(target, "w").write(text)
    print(f"hold: {len(held)} nets held as special wiring ({shape_count} wire shapes, {via_count} vias), "
          f"{len(kept)} tie nets left to route")


if __name__ == "__main__":
    main()
