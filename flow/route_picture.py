# Routed layout picture in two panels, SRAM outlines in grey in both.
# Upper panel: wire coverage from the GDS, the SRAMs' own shapes left out, supply straps included.
#   red   M6 and M7      green  M4 and M5      blue  M2 and M3
# Each channel is the share of the pixel that the two layers cover, full at 60%.
# Lower panel: a white pixel holds at least one marker of the router's report.
# Run with KLayout's Python module:
#   python3 flow/route_picture.py GDS TOP DEF MACRO_LEF DRC_REPORT PNG WIDTH
# The SRAM's cell is empty in the GDS (the kit ships no layout for it), so its outlines come from the DEF's
# placements and the LEF's size.
import re
import struct
import sys
import zlib

import klayout.db as db

gds_file, top_name, def_file, lef_file, drc_file, png_file, width = sys.argv[1:8]
width = int(width)

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {gds_file}")
box = top.dbbox()
scale = width / box.width()
panel = int(box.height() * scale) + 1
gap = 8
height = 2 * panel + gap
pixel = 1.0 / scale  # um

# GDS layer numbers of the kit's signal metals
CHANNELS = {0: (60, 70), 1: (40, 50), 2: (20, 30)}
image = [[bytearray(width) for _ in range(height)] for _ in range(3)]
for row in range(panel, panel + gap):
    for channel in range(3):
        image[channel][row] = bytearray(b"\xff" * width)
origin = db.Point(int(box.left / layout.dbu), int(box.bottom / layout.dbu))
step = db.Vector(int(round(pixel / layout.dbu)), int(round(pixel / layout.dbu)))
full = step.x * step.y * 0.6
for channel, numbers in CHANNELS.items():
    sums = [[0.0] * width for _ in range(panel)]
    for number in numbers:
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"layer {number}/0 is not in {gds_file}")
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("fakeram*")
        region = db.Region(shapes)
        areas = region.rasterize(origin, step, step, width, panel)
        for row in range(panel):
            line = areas[row]
            target = sums[panel - 1 - row]
            for column in range(width):
                target[column] += line[column]
    for row in range(panel):
        image[channel][row] = bytearray(min(255, int(255 * value / full)) for value in sums[row])


def put(x, y, colour, offset=0):
    column = int((x - box.left) * scale)
    row = panel - 1 - int((y - box.bottom) * scale)
    if 0 <= column < width and 0 <= row < panel:
        row += offset
        for channel in range(3):
            image[channel][row][column] = colour[channel]


# SRAM outlines
with open(lef_file) as stream:
    size = re.search(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S | re.M)
if not size:
    sys.exit(f"no MACRO and SIZE in {lef_file}")
macro, macro_width, macro_height = size.group(1), float(size.group(2)), float(size.group(3))
outlines = []
with open(def_file) as stream:
    units = None
    for line in stream:
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            continue
        match = re.search(r"^\s*- \S+ " + re.escape(macro) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            x, y = float(match.group(1)) / units, float(match.group(2)) / units
            if match.group(3) in ("E", "W", "FE", "FW"):
                outlines.append(db.DBox(x, y, x + macro_height, y + macro_width))
            else:
                outlines.append(db.DBox(x, y, x + macro_width, y + macro_height))
if not outlines:
    sys.exit(f"no {macro} placed in {def_file}")
for outline in outlines:
    steps = int(max(outline.width(), outline.height()) * scale) + 1
    for index in range(steps + 1):
        fraction = index / steps
        for x, y in ((outline.left + fraction * outline.width(), outline.bottom),
                     (outline.left + fraction * outline.width(), outline.top),
                     (outline.left, outline.bottom + fraction * outline.height()),
                     (outline.right, outline.bottom + fraction * outline.height())):
            put(x, y, (160, 160, 160))
            put(x, y, (160, 160, 160), panel + gap)

# Router markers
markers = 0
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
with open(drc_file) as stream:
    for line in stream:
        match = pattern.search(line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups())
            put((x0 + x1) / 2, (y0 + y1) / 2, (255, 255, 255), panel + gap)
            markers += 1


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = bytearray()
for row in range(height):
    raw.append(0)
    for column in range(width):
        raw += bytes((image[0][row][column], image[1][row][column], image[2][row][column]))
with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{png_file}: {width} x {height} pixels of {pixel:.3f} um, {len(outlines)} SRAMs, {markers} router markers")
