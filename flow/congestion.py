import os
import re
import struct
import sys
import zlib

# Global-route demand picture of M6, the only layer that carries horizontal wires over the SRAM walls.
# Each bin shows the wires over the layer's tracks, white under a quarter, then yellow to red at full use. Gcells that the router reports as overflowing are
# black, and the SRAM walls are outlined in blue.
demand_file, report_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
walls = []
tracks = {}
use = {}
with open(demand_file) as stream:
    for line in stream:
        words = line.split()
        if words[0] == "die":
            die_x, die_y, bin_size = float(words[1]), float(words[2]), float(words[4])
        elif words[0] == "wall":
            walls.append((float(words[1]), float(words[2])))
        elif words[0] == "tracks":
            tracks[words[1]] = float(words[2])
        else:
            layer, column, row, wires = words[0], int(words[1]), int(words[2]), int(words[3])
            if layer != "M6":
                continue
            ratio = wires / tracks[layer]
            use[(column, row)] = max(use.get((column, row), 0.0), ratio)

scale = width / die_x
height = int(die_y * scale) + 1
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    left = max(0, int(x0 * scale))
    right = min(width - 1, max(left, int(x1 * scale)))
    top = max(0, int((die_y - y1) * scale))
    bottom = min(height - 1, max(top, int((die_y - y0) * scale)))
    run = bytes(colour) * (right - left + 1)
    for row in range(top, bottom + 1):
        pixels[row][3 * left:3 * (right + 1)] = run


def colour(ratio):
    if ratio < 0.25:
        return (255, 255, 255)
    if ratio > 1.0:
        return (255, 0, 0)
    green = int(255 * (1.0 - ratio) / 0.75)
    return (255, min(255, green), 0)


for (column, row), ratio in use.items():
    fill(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size, colour(ratio))
# The router writes its report only when some gcell overflows
overflow = []
if os.path.exists(report_file):
    overflow = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_file).read())
for box in overflow:
    x0, y0, x1, y1 = map(float, box)
    fill(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, (0, 0, 0))
for x0, x1 in walls:
    fill(x0, 0, x0 + 0.3, die_y, (40, 60, 140))
    fill(x1 - 0.3, 0, x1, die_y, (40, 60, 140))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
