#!/usr/bin/env python3
"""Placement picture as a PNG: standard-cell density in grey, macros and partitions outlined,
pins in a colour for each interface (the first word of the pin's name).

usage: placement_map.py DEF OUT.png ZOOM LEF...

Each square micron of the die is one cell of the map, drawn as ZOOM x ZOOM pixels.
"""
import re
import struct
import sys
import zlib

def_file, out_file, zoom, *lef_files = sys.argv[1:]
zoom = int(zoom)

sizes = {}
blocks = set()
for lef in lef_files:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS (BLOCK|RING|PAD)", body):
            blocks.add(name)

definition = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
x1, y1, x2, y2 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups())
width = (x2 - x1) // units + 1
height = (y2 - y1) // units + 1
density = [[0.0] * width for _ in range(height)]
outlines = []

components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
for master, px, py, orient in re.findall(
        r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    left, bottom = (int(px) - x1) / units, (int(py) - y1) / units
    if master in blocks:
        outlines.append((left, bottom, left + w, bottom + h))
        continue
    x, y = min(width - 1, int(left + w / 2)), min(height - 1, int(bottom + h / 2))
    density[y][x] += w * h

# grey from empty to full rows, macros and partitions in yellow outline
pixels = [[(0, 0, 0)] * width for _ in range(height)]
for y in range(height):
    for x in range(width):
        level = min(1.0, density[y][x])
        if level > 0:
            grey = int(60 + 195 * level)
            pixels[y][x] = (grey, grey, grey)
for left, bottom, right, top in outlines:
    l, b = int(left), int(bottom)
    r, t = min(width - 1, int(right)), min(height - 1, int(top))
    for x in range(l, r + 1):
        pixels[b][x] = pixels[t][x] = (230, 200, 40)
    for y in range(b, t + 1):
        pixels[y][l] = pixels[y][r] = (230, 200, 40)

# pins, three microns square, coloured by interface
palette = [(80, 200, 255), (255, 110, 110), (120, 230, 120), (255, 170, 60),
           (200, 130, 255), (255, 240, 120), (90, 255, 220), (255, 140, 210)]
interfaces = {}
if "\nPINS" in definition:
    pins = definition[definition.index("\nPINS"):definition.index("END PINS")]
    for name, body in re.findall(r"- (\S+) \+ NET (.*?);", pins, re.S):
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not place or re.search(r"USE (POWER|GROUND)", body):
            continue
        interface = name.split("_")[0].split("[")[0]
        colour = interfaces.setdefault(interface, palette[len(interfaces) % len(palette)])
        px, py = (int(place.group(1)) - x1) / units, (int(place.group(2)) - y1) / units
        for y in range(max(0, int(py) - 1), min(height, int(py) + 2)):
            for x in range(max(0, int(px) - 1), min(width, int(px) + 2)):
                pixels[y][x] = colour

rows = b""
for y in reversed(range(height)):
    line = b"".join(bytes(pixels[y][x]) * zoom for x in range(width))
    rows += (b"\x00" + line) * zoom


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0)
with open(out_file, "wb") as f:
    f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"{out_file}: {width * zoom} x {height * zoom} pixels")
for interface, colour in interfaces.items():
    print(f"pins {interface}: rgb{colour}")
