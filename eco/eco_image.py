# Picture of the ECO: every placed cell of the ECO's DEF, the cells that 1.0 lacks in red
# (KLayout batch: -rd platform, start (the 1.0 DEF), final (the ECO's DEF), image)
import os
import re

import pya

sizes = {}
for name in os.listdir(os.path.join(platform, "lef")):
    if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_220121a\.lef$|fake(ram|regfile)_\w+\.lef$", name):
        master = None
        for line in open(os.path.join(platform, "lef", name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

component = re.compile(r"^\s+- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    placed = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match and not re.match(r"(FILLER|DECAP|TAP)", match.group(2)):
                name, master, x, y, orient = match.groups()
                placed[name] = (master, int(x) / units, int(y) / units, orient)
    return placed


before = components(start)
after = components(final)
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for kind, number in (("kept", 1), ("added", 2), ("macro", 3))}
added = 0
for name, (master, x, y, orient) in after.items():
    width, height = sizes.get(master, (0.054, 0.27))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith("fake"):
        kind = "macro"
    elif name in before:
        kind = "kept"
    else:
        kind = "added"
        added += 1
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
print(f"image: {added} of {len(after)} cells added by the ECO")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, colour in (("kept", 0xc8c8c8), ("macro", 0x5a7ab0), ("added", 0xd01010)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.remove_unused_layers()
view.zoom_fit()
view.save_image(image, 660, 990)
