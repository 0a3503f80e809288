"""Floorplan picture of a routed layout, with cells by unit: see `make picture`."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance name prefix, first match wins
UNITS = [
    ("ingress", r"u_ingress\.", 0xd62728),
    ("way pair 0", r"g_pair\[0\]\.u_way_pair\.", 0x1f77b4),
    ("way pair 1", r"g_pair\[1\]\.u_way_pair\.", 0x17becf),
    ("way pair 2", r"g_pair\[2\]\.u_way_pair\.", 0x2ca02c),
    ("way pair 3", r"g_pair\[3\]\.u_way_pair\.", 0x9467bd),
    ("lookup", r"u_lookup\.", 0xff7f0e),
    ("hold queue", r"u_hold_queue\.", 0x8c564b),
    ("fill", r"u_fill\.", 0xe377c2),
    ("overlap", r"u_inv_tracker\.u_overlap\.", 0xbcbd22),
    ("tracker, sweep, drain", r"(u_inv_tracker|u_sweep|u_drain)\.", 0x3949ab),
    ("egress", r"u_egress\.", 0x00695c),
    ("registers", r"u_regs\.", 0xf2b701),
]

# Cells of no unit, in greys
FILL_CELL = re.compile(r"(FILLER|TAP|PHY_EDGE_ROW)")
CLOCK_TREE = re.compile(r"(eco_)?(clkbuf|sram_clock)")
ECO_GATE = re.compile(r"eco_(cell|patch)_")
BUFFER = re.compile(r"(eco_)?(hold|rebuffer|remap|load_slew|input|output|port_buffer|scan_en_buffer|enable_buffer|load_buffer|split|wire)_?\d")
TOP_LEVEL = re.compile(r"_\d+_")
OTHERS = [
    ("clock tree", 0x505050),
    ("buffers and repair", 0xa8a8a8),
    ("top-level logic", 0xcdc3b0),
    ("filler, tap, end cap", 0xeaeaea),
]
ECO_COLOUR = 0xff00ff

# A stroke font of the view, which has lower case and scales with the text size
TEXT_FONT = 2
TEXT_ADVANCE = 0.95

# Pin groups by port name prefix, longest match wins
PIN_GROUPS = [
    ("tl_rx", 0xd62728), ("tl_tx", 0x1f77b4),
    ("mmu_eg", 0x00695c), ("mmu_desc", 0x3949ab), ("mmu_done", 0xf2b701),
    ("mmu_fill_req", 0xe377c2), ("mmu_fill_rsp", 0x8c564b),
    ("reg", 0xff7f0e), ("scan", 0x2ca02c), ("clk", 0x000000), ("rst_n", 0x9467bd),
]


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
    """Components, pins, placement blockages and die of a DEF, in DEF units."""
    layout = {"units": 1000, "components": [], "pins": [], "blockages": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    layout["die"] = [int(n) for n in re.findall(r"-?\d+", line)][:4]
                elif line.startswith(("COMPONENTS", "PINS", "BLOCKAGES")):
                    section = line.split()[0]
                elif line.startswith("NETS"):
                    break
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.replace("\\", ""), ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout["components"].append((name, master, int(x), int(y), orient))
            elif section == "PINS":
                name = text.split()[1]
                shape = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if shape and place and "+ USE SIGNAL" in text:
                    x, y = int(place.group(1)), int(place.group(2))
                    layout["pins"].append((name, x, y))
            elif section == "BLOCKAGES":
                match = re.match(r"\s*-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if match:
                    layout["blockages"].append([int(n) for n in match.groups()])
    return layout


def classify(name, master, macros):
    if master in macros:
        return "macro"
    for unit, pattern, _ in UNITS:
        if re.match(pattern, name):
            return unit
    if FILL_CELL.match(name):
        return "filler, tap, end cap"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if ECO_GATE.match(name):
        return "ECO gates"
    if TOP_LEVEL.match(name):
        return "top-level logic"
    if BUFFER.match(name):
        return "buffers and repair"
    sys.exit(f"{arguments.def_file}: {name} ({master}) is in no unit and no other class")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--eco-room", required=True, help="x0 y0 x1 y1 in um")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

sizes = read_sizes(arguments.lef)
design = read_def(arguments.def_file)
units = design["units"]
macros = {master for master in sizes if master.startswith(("fakeram", "fakeregfile"))}
die_left, die_bottom, die_right, die_top = design["die"]


def um(value):
    return round(value * units)


layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {}
styles = []


def layer(key, frame=0, fill=0, dither=0):
    if key not in layers:
        layers[key] = layout.layer(len(layers), 0)
        styles.append((layers[key], frame, fill, dither))
    return top.shapes(layers[key])


def outline(shapes, box, width):
    left, bottom, right, top_edge = box
    for edge in ((left, bottom, right, bottom + width), (left, top_edge - width, right, top_edge),
                 (left, bottom, left + width, top_edge), (right - width, bottom, right, top_edge)):
        shapes.insert(db.Box(*edge))


def text(shapes, string, x, y, height, align="left", rotate=False, background=None):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
    label.size = height
    label.font = TEXT_FONT
    label.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
    label.valign = db.Text.VAlignCenter
    shapes.insert(label)
    if background is not None:
        # The view draws the text, so its width is estimated from the font's advance
        width = round(len(string) * TEXT_ADVANCE * height)
        left = {"left": x, "centre": x - width // 2, "right": x - width}[align]
        box = db.Box(left, y - height // 2, left + width, y + height // 2)
        background.insert(box.enlarged(um(0.6), um(0.5)))


# Layer order is drawing order
for name, colour in reversed(OTHERS):
    layer(name, colour, colour)
for unit, _, colour in UNITS:
    layer(unit, colour, colour)
layer("ECO gates", ECO_COLOUR, ECO_COLOUR)
layer("macro", 0x303030, 0xdfe5ee)
layer("keep-out", 0x202020, 0x606060, dither=5)
layer("ECO room", 0x007000, 0x007000)
for group, colour in PIN_GROUPS:
    layer("pin " + group, colour, colour)
layer("die", 0x000000, 0x000000)
layer("label background", 0xffffff, 0xffffff)
layer("label", 0x000000, 0x000000)

# Cells and macros
counts = {}
macro_boxes = []
for name, master, x, y, orient in design["components"]:
    kind = classify(name, master, macros)
    counts[kind] = counts.get(kind, 0) + 1
    if master not in sizes:
        sys.exit(f"{arguments.def_file}: no LEF gives the size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + um(width), y + um(height))
    if kind == "macro":
        layer("macro").insert(db.Box(*box))
        macro_boxes.append((name, box))
    else:
        layer(kind).insert(db.Box(*box))
standard_cells = sum(count for kind, count in counts.items() if kind != "macro")

# A unit with no cell means its instance names changed, so the picture would mislead
missing = [unit for unit, _, _ in UNITS if unit not in counts]
if missing or not macro_boxes or not design["blockages"]:
    sys.exit(f"{arguments.def_file}: no cells of {', '.join(missing) or 'every unit found'}; "
             f"{len(macro_boxes)} macros; {len(design['blockages'])} placement blockages")

# Die, keep-out and ECO room
line = um(0.5)
outline(layer("die"), (die_left, die_bottom, die_right, die_top), line)
label = layer("label")
background = layer("label background")
for box in design["blockages"]:
    layer("keep-out").insert(db.Box(*box))
    text(label, "keep-out", (box[0] + box[2]) // 2, (box[1] + box[3]) // 2, um(3.0), "centre", background=background)
room = [um(float(value)) for value in arguments.eco_room.split()]
if len(room) != 4:
    sys.exit(f"ECO room '{arguments.eco_room}' is not x0 y0 x1 y1")
outline(layer("ECO room"), room, um(0.6))
text(label, "ECO room", room[0] + um(1.2), room[3] - um(2.6), um(3.0), background=background)

# Macro names
# Each way pair's name stands once above the die over its three macros, and
# each macro holds the rest of its instance name.
label_height = um(3.0)
pairs = {}
for name, (left, bottom, right, top_edge) in macro_boxes:
    pair = re.match(r"(g_pair\[\d+\]\.u_way_pair)\.(.*)", name)
    bank = re.match(r"(u_hold_queue)\.g_bank\[(\d+)\]\.(.*)", name)
    if pair:
        prefix, rest = pair.groups()
        extent = pairs.setdefault(prefix, [left, right])
        pairs[prefix] = [min(extent[0], left), max(extent[1], right)]
        text(label, rest, (left + right) // 2, (bottom + top_edge) // 2, label_height, "centre", rotate=True)
    elif bank:
        text(label, f"[{bank.group(2)}]", (left + right) // 2, (bottom + top_edge) // 2, um(2.6), "centre")
    else:
        text(label, name, right + um(1.5), (bottom + top_edge) // 2, um(2.6), background=background)
for prefix, (left, right) in pairs.items():
    text(label, prefix, (left + right) // 2, die_top + um(3.4), um(2.6), "centre")
banks = [box for name, box in macro_boxes if name.startswith("u_hold_queue.")]
if banks:
    left = min(box[0] for box in banks)
    right = max(box[2] for box in banks)
    bottom = min(box[1] for box in banks)
    # Centred under the banks, but kept inside the die
    name = "u_hold_queue.g_bank[N].u_rf.u_rf"
    half_width = round(len(name) * TEXT_ADVANCE * um(2.4)) // 2
    centre = min((left + right) // 2, die_right - half_width - um(0.5))
    text(label, name, centre, bottom - um(2.6), um(2.4), "centre", background=background)

# Pins, one lane a group outside their edge
lane = um(1.6)
pin_width = um(0.3)
lanes = {}
pin_counts = {}
for name, x, y in design["pins"]:
    group = max((group for group, _ in PIN_GROUPS if name.startswith(group)), key=len, default=None)
    if group is None:
        sys.exit(f"{arguments.def_file}: pin {name} is in no pin group")
    distances = {"south": y - die_bottom, "north": die_top - y, "west": x - die_left, "east": die_right - x}
    edge = min(distances, key=distances.get)
    index = lanes.setdefault((edge, group), len([key for key in lanes if key[0] == edge]))
    pin_counts[(edge, group)] = pin_counts.get((edge, group), 0) + 1
    near = um(0.8) + index * lane
    far = near + lane - um(0.4)
    box = {"south": (x - pin_width // 2, die_bottom - far, x + pin_width // 2, die_bottom - near),
           "north": (x - pin_width // 2, die_top + near, x + pin_width // 2, die_top + far),
           "west": (die_left - far, y - pin_width // 2, die_left - near, y + pin_width // 2),
           "east": (die_right + near, y - pin_width // 2, die_right + far, y + pin_width // 2)}[edge]
    layer("pin " + group).insert(db.Box(*box))
lane_count = {edge: 1 + max([index for (side, _), index in lanes.items() if side == edge], default=-1)
              for edge in ("south", "north", "west", "east")}

# Legend below the die
frame_left = die_left - um(0.8) - lane_count["west"] * lane - um(1.0)
frame_right = die_right + um(0.8) + lane_count["east"] * lane + um(1.0)
frame_top = die_top + um(5.6)
row = um(4.6)
columns = 3
column_width = (frame_right - frame_left) // columns
legend_top = die_bottom - um(0.8) - lane_count["south"] * lane - um(4.0)
entries = []
for unit, _, colour in UNITS:
    entries.append((unit, colour, f"{counts.get(unit, 0):,} cells"))
if counts.get("ECO gates"):
    entries.append(("ECO gates", ECO_COLOUR, f"{counts['ECO gates']:,} cells"))
for unit, colour in OTHERS:
    entries.append((unit, colour, f"{100.0 * counts.get(unit, 0) / standard_cells:.1f}%"))
entries.append(("SRAM macro", None, f"{counts.get('macro', 0)}"))
entries.append(("keep-out", None, ""))
entries.append(("ECO room", None, ""))
pin_entries = []
for group, colour in PIN_GROUPS:
    sides = [(edge, count) for (edge, name), count in pin_counts.items() if name == group]
    if sides:
        where = ", ".join(f"{count} {edge}" for edge, count in sorted(sides, key=lambda side: -side[1]))
        pin_entries.append((f"pins {group}", colour, where))
rows = -(-len(entries + pin_entries) // columns)
swatch = um(3.0)
for index, (name, colour, note) in enumerate(entries + pin_entries):
    x = frame_left + um(2.0) + (index // rows) * column_width
    y = legend_top - (index % rows) * row
    box = (x, y - swatch // 2, x + um(5.0), y + swatch // 2)
    if name == "SRAM macro":
        layer("macro").insert(db.Box(*box))
    elif name == "keep-out":
        layer("keep-out").insert(db.Box(*box))
    elif name == "ECO room":
        outline(layer("ECO room"), box, um(0.6))
    elif name.startswith("pins "):
        layer(name.replace("pins", "pin")).insert(db.Box(*box))
    else:
        layer(name).insert(db.Box(*box))
    text(label, f"{name}  {note}".strip(), x + um(6.5), y, um(2.8))
notes_top = legend_top - rows * row
text(label, f"{arguments.title}. Grey shares are of the {standard_cells:,} placed standard cells. "
     "Each pin group has a lane outside its edge.", frame_left + um(2.0), notes_top, um(2.7))
frame_bottom = notes_top - um(3.5)

view = lay.LayoutView()
view.show_layout(layout, False)
for index, frame, fill, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.source_layer_index = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.max_hier()
target = db.DBox(frame_left / units, frame_bottom / units, frame_right / units, frame_top / units)
height = round(arguments.width * target.height() / target.width())
view.save_image_with_options(arguments.out, arguments.width, height, 3, 3, 0, target, False)
print(f"{arguments.out}: {arguments.width} x {height} px, {standard_cells} standard cells, "
      + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
