"""Picture of the ECO's cells over the layout: python eco_picture.py ECO.def FROZEN.def OUT.png ROOM LEF...

ROOM is the ECO room's box in um, "x0 y0 x1 y1", drawn as an outline."""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement, re.S)
                statement = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
    return units, die, components


eco_def, frozen_def, png, room, *lefs = sys.argv[1:]
sizes = read_sizes(lefs)
units, die, eco = read_def(eco_def)
_, _, frozen = read_def(frozen_def)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("ats_checker")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "macro", "cell", "eco", "moved", "room"))}
x0, y0, x1, y1 = die
line = units // 2
for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
    top.shapes(layers["die"]).insert(db.Box(*box))
x0, y0, x1, y1 = (round(float(value) * units) for value in room.split())
line = units // 4
for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
    top.shapes(layers["room"]).insert(db.Box(*box))
for name, (master, x, y, orient) in eco.items():
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes.get(master, (0.2, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + int(width * units), y + int(height * units))
    if name not in frozen:
        kind = "eco"
    elif frozen[name] != (master, x, y, orient):
        kind = "moved"
    elif master.startswith("fake"):
        kind = "macro"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
styles = {"die": (0x000000, 0xffffff), "macro": (0x5070a0, 0xa0b8d8), "cell": (0xc8c8c8, 0xd8d8d8),
          "eco": (0xd00000, 0xff2020), "moved": (0x208020, 0x40c040), "room": (0x006000, 0x006000)}
for kind, (frame, fill) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind]}/0@1"
    properties.source_layer_index = layers[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 620)
touched = sum(1 for name in eco if name not in frozen and not re.match(r"(FILLER|DECAP|TAPCELL)", eco[name][0]))
print(f"{png}: {touched} ECO cells drawn in red over the frozen layout")
