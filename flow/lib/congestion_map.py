"""Congestion map of a global route, about 1000 pixels wide (OUTLINE GUIDES CONGESTION PNG)."""

import re
import struct
import sys
import zlib

outline_file, guide_file, congestion_file, png_file = sys.argv[1:5]

# Outline, macros and layers
macros = []
layers = {}
for line in open(outline_file):
    fields = line.split()
    if fields[0] == "die":
        die = [int(value) for value in fields[1:5]]
        dbu = int(fields[5])
    elif fields[0] == "macro":
        macros.append([int(value) for value in fields[1:5]])
    elif fields[0] == "layer":
        layers[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))

# Guides: segments longer than a gcell count once on each gcell they cover
boxes = []
gcell = None
for line in open(guide_file):
    fields = line.split()
    if len(fields) != 5 or fields[4] not in layers:
        continue
    x0, y0, x1, y1 = (int(value) for value in fields[:4])
    side = min(x1 - x0, y1 - y0)
    gcell = side if gcell is None else min(gcell, side)
    boxes.append((x0, y0, x1, y1, fields[4]))

columns = (die[2] - die[0] + gcell - 1) // gcell
rows = (die[3] - die[1] + gcell - 1) // gcell
demand = {"HORIZONTAL": [[0] * columns for _ in range(rows)],
          "VERTICAL": [[0] * columns for _ in range(rows)]}
for x0, y0, x1, y1, layer in boxes:
    direction = layers[layer][0]
    along = x1 - x0 if direction == "HORIZONTAL" else y1 - y0
    if along <= gcell:
        continue
    grid = demand[direction]
    for row in range((y0 - die[1]) // gcell, min(rows, (y1 - die[1] + gcell - 1) // gcell)):
        for column in range((x0 - die[0]) // gcell, min(columns, (x1 - die[0] + gcell - 1) // gcell)):
            grid[row][column] += 1

capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
for direction, pitch, adjustment in layers.values():
    capacity[direction] += gcell / pitch * (1.0 - adjustment)

# Overflowed edges, in microns
overflows = []
for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(congestion_file).read()):
    overflows.append([round(float(value) * dbu) for value in match.groups()])


# Demand over capacity, the worse of the two directions: blue when empty,
# red when full; macros grey, overflowed gcell edges white
def colour(ratio):
    ratio = max(0.0, min(1.0, ratio))
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Pixels, 1000 across the die
width = 1000
scale = width / columns
height = round(rows * scale)
shades = [[colour(max(demand[direction][row][column] / capacity[direction] for direction in capacity))
           for column in range(columns)] for row in range(rows)]
pixels = [[shades[min(rows - 1, int((height - 1 - y) / scale))][min(columns - 1, int(x / scale))]
           for x in range(width)] for y in range(height)]


def paint(box, shade):
    x0 = max(0, int((box[0] - die[0]) * scale / gcell))
    x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale / gcell)))
    y0 = max(0, int((box[1] - die[1]) * scale / gcell))
    y1 = min(height, max(y0 + 1, int((box[3] - die[1]) * scale / gcell)))
    for y in range(y0, y1):
        for x in range(x0, x1):
            pixels[height - 1 - y][x] = shade


for box in macros:
    paint(box, (110, 110, 110))
for box in overflows:
    paint(box, (255, 255, 255))

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
