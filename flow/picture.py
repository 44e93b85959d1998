import struct
import sys
import zlib

# Placement picture: every instance drawn as a box in the colour of its unit.
# Input lines are "unit x0 y0 x1 y1" in um, the first line "die x0 y0 x1 y1".
COLOURS = {
    "sram": (40, 60, 140), "tap": (200, 200, 200), "other": (150, 150, 150),
    "bank0": (230, 25, 75), "bank1": (245, 130, 48), "bank2": (255, 200, 25), "bank3": (60, 180, 75),
    "bank4": (70, 240, 240), "bank5": (0, 130, 200), "bank6": (145, 30, 180), "bank7": (240, 50, 230),
    "seg_port": (128, 0, 0), "csr": (0, 0, 128), "row": (170, 110, 40), "xbar": (0, 128, 128),
    "setup": (128, 128, 0), "front": (210, 245, 60),
}

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(boxes_file) as stream:
    lines = [line.split() for line in stream if line.strip()]
_, die_x0, die_y0, die_x1, die_y1 = lines[0][0], *map(float, lines[0][1:])
scale = width / (die_x1 - die_x0)
height = int((die_y1 - die_y0) * scale) + 1
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die_x0) * scale))
    right = min(width - 1, max(left, int((x1 - die_x0) * scale)))
    top = max(0, int((die_y1 - y1) * scale))
    bottom = min(height - 1, max(top, int((die_y1 - y0) * scale)))
    run = bytes(colour) * (right - left + 1)
    for row in range(top, bottom + 1):
        pixels[row][3 * left:3 * (right + 1)] = run


# SRAMs and taps first, so that cells stay visible over the halos
order = {"sram": 0, "tap": 1}
for unit, *box in sorted(lines[1:], key=lambda line: order.get(line[0], 2)):
    fill(*map(float, box), COLOURS.get(unit, COLOURS["other"]))
fill(die_x0, die_y0, die_x1, die_y0, (0, 0, 0))
fill(die_x0, die_y1, die_x1, die_y1, (0, 0, 0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
