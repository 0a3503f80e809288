"""Routing usage map of a routed DEF, per bin and direction: see `make congestion-picture`."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

# Usage steps, upper bound and colour
STEPS = [
    (0.2, 0xf4f4f4), (0.4, 0xfde8a8), (0.6, 0xfbbf45), (0.8, 0xf07c1c),
    (1.0, 0xd62d20), (float("inf"), 0x6a0a55),
]

TEXT_FONT = 2


def read_lef(lef_files):
    """Layer directions and pitches, and macro sizes with their obstructed layers."""
    directions, sizes, obstructions = {}, {}, {}
    for path in lef_files:
        layer = macro = None
        in_obstruction = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, layer = words[1], None
                elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer and macro is None:
                    directions[layer] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "OBS":
                    in_obstruction = True
                elif macro and in_obstruction and words[0] == "LAYER":
                    obstructions.setdefault(macro, set()).add(words[1])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro, in_obstruction = None, False
                elif in_obstruction and words[0] == "END":
                    in_obstruction = False
    return directions, sizes, obstructions


def points(text):
    """Wire segments of one net's routing, as (layer, x0, y0, x1, y1, width or None)."""
    segments = []
    for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(\d+\s+)?(?:\+\s*SHAPE\s+\S+\s+)?"
                             r"(?:MASK\s+\d+\s+)?\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)", text):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        segments.append((layer, x0, y0, x1, y1, int(width) if width else None))
    return segments


def read_def(path):
    design = {"units": 1000, "tracks": {}, "components": [], "obstructions": [], "signal": [], "power": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", line)][:4]
                elif line.startswith("TRACKS"):
                    words = line.split()
                    key = (words[-2], words[1])
                    design["tracks"][key] = design["tracks"].get(key, 0) + int(words[4])
                elif line.startswith(("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+\S+\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match:
                    master, x, y, orient = match.groups()
                    design["components"].append((master, int(x), int(y), orient))
            elif section == "BLOCKAGES":
                match = re.match(r"\s*-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.S)
                if match:
                    design["obstructions"].append((match.group(1), *[int(n) for n in match.groups()[1:]]))
            elif section == "SPECIALNETS":
                design["power"] += [segment for segment in points(text) if segment[5]]
            elif section == "NETS":
                design["signal"] += points(text)
    return design


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bin", type=float, default=2.16, help="bin edge in um")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

directions, sizes, macro_obstructions = read_lef(arguments.lef)
design = read_def(arguments.def_file)
if not design["signal"] or not design["obstructions"]:
    sys.exit(f"{arguments.def_file}: {len(design['signal'])} signal wires, {len(design['obstructions'])} routing "
             "obstructions; a routed DEF that still carries the keep-out's obstructions is needed")
units = design["units"]
die_left, die_bottom, die_right, die_top = design["die"]
size = round(arguments.bin * units)
columns = -(-(die_right - die_left) // size)
rows = -(-(die_top - die_bottom) // size)


def pitch(layer):
    # A horizontal layer's tracks are its Y tracks, which may come in several patterns
    if directions[layer] == "HORIZONTAL":
        return (die_top - die_bottom) / design["tracks"][(layer, "Y")]
    return (die_right - die_left) / design["tracks"][(layer, "X")]


# Track length per bin and layer, less obstructions and power wires
capacity = {layer: [[float(size * size) / pitch(layer)] * columns for _ in range(rows)] for layer in SIGNAL_LAYERS}
usage = {layer: [[0.0] * columns for _ in range(rows)] for layer in SIGNAL_LAYERS}


def spread(grid, left, bottom, right, top, amount):
    """Adds amount, per unit of area, of a box to the bins that it covers."""
    for row in range(max(bottom // size, 0), min((top - 1) // size, rows - 1) + 1):
        height = min(top, (row + 1) * size) - max(bottom, row * size)
        for column in range(max(left // size, 0), min((right - 1) // size, columns - 1) + 1):
            width = min(right, (column + 1) * size) - max(left, column * size)
            if width > 0 and height > 0:
                grid[row][column] += amount * width * height


blocked = []
for master, x, y, orient in design["components"]:
    if master in macro_obstructions:
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocked += [(layer, x, y, x + width, y + height) for layer in macro_obstructions[master]]
        design.setdefault("macros", []).append((x, y, x + width, y + height))
blocked += design["obstructions"]
for layer, left, bottom, right, top in blocked:
    if layer in capacity:
        spread(capacity[layer], left, bottom, right, top, -1.0 / pitch(layer))

# A wire takes one track along its length; a power wire takes as many as its width spans
for layer, x0, y0, x1, y1, width in design["power"] + design["signal"]:
    if layer not in capacity or (x0 != x1 and y0 != y1):
        continue
    tracks = 1.0 if width is None else max(1.0, round(width / pitch(layer)) + 1.0)
    left, right = min(x0, x1), max(x0, x1) + (0 if x0 != x1 else 1)
    bottom, top = min(y0, y1), max(y0, y1) + (0 if y0 != y1 else 1)
    area = (right - left) * (top - bottom)
    if area == 0:
        continue
    length = max(x1 - x0, x0 - x1, y1 - y0, y0 - y1)
    grid = capacity[layer] if width is not None else usage[layer]
    spread(grid, left, bottom, right, top, (-1.0 if width is not None else 1.0) * tracks * length / area)

# Busier direction per bin
share = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        for direction in ("HORIZONTAL", "VERTICAL"):
            layers = [layer for layer in SIGNAL_LAYERS if directions[layer] == direction]
            free = sum(max(capacity[layer][row][column], 0.0) for layer in layers)
            used = sum(usage[layer][row][column] for layer in layers)
            if free > 0.05 * size * size / pitch(layers[0]):
                share[row][column] = max(share[row][column], used / free)
totals = {layer: sum(map(sum, usage[layer])) / max(sum(map(sum, capacity[layer])), 1.0) for layer in SIGNAL_LAYERS}

layout = db.Layout()
layout.dbu = 1.0 / units
top_cell = layout.create_cell("congestion")
styles = []


def layer(colour, dither=0):
    index = layout.layer(len(styles), 0)
    styles.append((index, colour, dither))
    return top_cell.shapes(index)


step_layers = [layer(colour) for _, colour in STEPS]
macro_layer = layer(0x404040, dither=1)
label_layer = layer(0x000000)
for row in range(rows):
    for column in range(columns):
        step = next(index for index, (bound, _) in enumerate(STEPS) if share[row][column] < bound)
        step_layers[step].insert(db.Box(column * size, row * size, min((column + 1) * size, die_right),
                                        min((row + 1) * size, die_top)))


def outline(shapes, box, width):
    left, bottom, right, top = box
    for edge in ((left, bottom, right, bottom + width), (left, top - width, right, top),
                 (left, bottom, left + width, top), (right - width, bottom, right, top)):
        shapes.insert(db.Box(*edge))


def text(string, x, y, height):
    label = db.Text(string, db.Trans(x, y))
    label.size = height
    label.font = TEXT_FONT
    label.valign = db.Text.VAlignCenter
    label_layer.insert(label)


for box in design.get("macros", []):
    outline(macro_layer, box, round(0.4 * units))
outline(label_layer, (die_left, die_bottom, die_right, die_top), round(0.5 * units))
for layer_name, left, bottom, right, top in design["obstructions"]:
    if layer_name == "M5":
        outline(label_layer, (left, bottom, right, top), round(0.4 * units))
        text("keep-out", left + round(2 * units), (bottom + top) // 2, round(3 * units))

# Scale and notes below the map
margin = round(2 * units)
swatch = round(3 * units)
legend = die_bottom - round(5 * units)
step_width = (die_right - die_left) // len(STEPS)
lower = 0
for index, (bound, colour) in enumerate(STEPS):
    x = die_left + index * step_width
    step_layers[index].insert(db.Box(x, legend - swatch // 2, x + round(5 * units), legend + swatch // 2))
    outline(label_layer, (x, legend - swatch // 2, x + round(5 * units), legend + swatch // 2), round(0.15 * units))
    name = f"over {lower:.0%}" if bound == float("inf") else f"{lower:.0%} to {bound:.0%}"
    text(name, x + round(6.5 * units), legend, round(2.8 * units))
    lower = bound
notes = [
    f"{arguments.title}. Outlines are the SRAM macros and the keep-out.",
    f"Routed wire length per {arguments.bin:g} um bin over the free track length of the busier direction,",
    "M2, M4, M6 horizontal or M3, M5, M7 vertical. Free tracks exclude macro and keep-out obstructions and",
    "power wires. Routed share per layer: " + ", ".join(f"{layer} {totals[layer]:.0%}" for layer in SIGNAL_LAYERS) + ".",
]
for index, note in enumerate(notes):
    text(note, die_left, legend - round((5 + 4 * index) * units), round(2.8 * units))
frame = db.DBox((die_left - margin) / units, (legend - round((7 + 4 * (len(notes) - 1)) * units)) / units,
                (die_right + margin) / units, (die_top + margin) / units)

view = lay.LayoutView()
view.show_layout(layout, False)
for index, colour, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.max_hier()
height = round(arguments.width * frame.height() / frame.width())
view.save_image_with_options(arguments.out, arguments.width, height, 3, 3, 0, frame, False)
hottest = max((share[row][column], row, column) for row in range(rows) for column in range(columns))
over = sum(1 for row in share for value in row if value >= 1.0)
print(f"{arguments.out}: {columns} x {rows} bins of {arguments.bin:g} um, {over} at or over 100%, busiest "
      f"{hottest[0]:.0%} at x {hottest[2] * arguments.bin:g} y {hottest[1] * arguments.bin:g} um; routed share "
      + ", ".join(f"{layer} {totals[layer]:.1%}" for layer in SIGNAL_LAYERS))
