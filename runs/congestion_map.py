#!/usr/bin/env python3
"""Draw the global route's overflow over the layout as a PNG.

Usage: congestion_map.py LAYOUT.def CONGESTION.rpt [LAYOUT.def CONGESTION.rpt ...] OUT.png
Each pair of files gives one panel, top to bottom.
"""
import re
import struct
import sys
import zlib

SCALE = 4
MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeram_32x46": (6.08, 11.2),
    "fakeregfile_32x46": (6.08, 16.8),
}
KEEPOUT = (242.112, 113.92, 266.112, 133.92)
SPACERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    cells = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        x, y = float(x) / units, float(y) / units
        if master in MACRO_SIZES:
            width, height = MACRO_SIZES[master]
            macros.append((x, y, x + width, y + height))
        elif not SPACERS.match(master):
            cells.append((x, y))
    return die, macros, cells


def read_overflow(path):
    entries = re.findall(
        r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
        open(path).read())
    return [(int(over), tuple(float(v) for v in box)) for _, _, over, *box in entries]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def draw(def_path, report_path):
    die, macros, cells = read_layout(def_path)
    overflow = read_overflow(report_path)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(box, colour):
        left, bottom, right, top = (int(v * SCALE) for v in box)
        for y in range(max(bottom, 0), min(top + 1, height)):
            row = (height - 1 - y) * width
            for x in range(max(left, 0), min(right + 1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Cell density in 2 um bins, light grey to blue
    bins = {}
    for x, y in cells:
        key = (int(x // 2), int(y // 2))
        bins[key] = bins.get(key, 0) + 1
    for (bx, by), count in bins.items():
        shade = min(count / 40.0, 1.0)
        fill((bx * 2, by * 2, bx * 2 + 2, by * 2 + 2),
             (int(230 - 130 * shade), int(235 - 100 * shade), int(245 - 40 * shade)))

    for box in macros:
        fill(box, (120, 120, 120))
    fill(KEEPOUT, (60, 60, 60))

    # Overflowing gcells, yellow at one track to red at five and more
    for over, box in overflow:
        level = min(over, 5) / 5.0
        fill(box, (230, int(220 - 200 * level), 0))

    print(f"{def_path}: {len(overflow)} gcells over capacity, {sum(o for o, _ in overflow)} tracks")
    return pixels, width, height


def main():
    panels = [draw(sys.argv[i], sys.argv[i + 1]) for i in range(1, len(sys.argv) - 1, 2)]
    width = max(w for _, w, _ in panels)
    gap = bytes([0] * width * 3 * 4)
    pixels = bytearray()
    for index, (panel, panel_width, panel_height) in enumerate(panels):
        if index:
            pixels += gap
        for row in range(panel_height):
            line = panel[row * panel_width * 3:(row + 1) * panel_width * 3]
            pixels += line + bytes([255] * (width - panel_width) * 3)
    height = len(pixels) // (width * 3)
    write_png(sys.argv[-1], pixels, width, height)


if __name__ == "__main__":
    main()
