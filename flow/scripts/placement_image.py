#!/usr/bin/env python3
"""Placement picture"""
import re
import struct
import sys
import zlib

# Read the die and the placed components
def_file, png_file = sys.argv[1], sys.argv[2]
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
macro_size = {"fakeram_256x128": (16.72, 84.0), "fakeram7_64x256": (33.25, 46.8),
              "fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0), "fracn_pll": (24.0, 20.0)}

# Count cells per pixel at 0.5 um, drawn in gray with macros in blue
scale = 2.0
width = int(die[2] / units * scale) + 1
height = int(die[3] / units * scale) + 1
density = [[0] * width for _ in range(height)]
macros = []
for name, master, x, y, orient in components:
    px, py = int(x) / units * scale, int(y) / units * scale
    if master in macro_size:
        macros.append((px, py, macro_size[master][0] * scale, macro_size[master][1] * scale))
    elif 0 <= int(py) < height and 0 <= int(px) < width:
        density[int(py)][int(px)] += 1

# Draw gray density and macro rectangles
rows = []
for row in range(height - 1, -1, -1):
    line = bytearray()
    for column in range(width):
        level = 255 - min(density[row][column] * 40, 200)
        line += bytes((level, level, level))
    rows.append(line)
for px, py, mw, mh in macros:
    for row in range(int(py), min(int(py + mh), height)):
        for column in range(int(px), min(int(px + mw), width)):
            rows[height - 1 - row][3 * column:3 * column + 3] = bytes((70, 110, 200))

# Write the PNG
raw = b"".join(b"\x00" + bytes(line) for line in rows)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("Image: %s, %d x %d pixels, %d components, %d macros" % (png_file, width, height, len(components), len(macros)))
