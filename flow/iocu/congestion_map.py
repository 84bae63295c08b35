#!/usr/bin/env python3
"""Congestion map of the top as a PNG, from the router's congestion report and the placed DEF.

usage: congestion_map.py REPORT DEF OUT.png BLOCK.lef...
"""
import re
import struct
import sys
import zlib

report, def_file, out_file, *lef_files = sys.argv[1:]

sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

definition = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
x1, y1, x2, y2 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups())
width = (x2 - x1) // units + 1
height = (y2 - y1) // units + 1

overflow = [[0] * width for _ in range(height)]
pattern = r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
for count, bx1, by1, bx2, by2 in re.findall(pattern, open(report).read()):
    for y in range(int(float(by1)), int(float(by2)) + 1):
        for x in range(int(float(bx1)), int(float(bx2)) + 1):
            if 0 <= x < width and 0 <= y < height:
                overflow[y][x] += int(count)

peak = max(max(row) for row in overflow) or 1
# one pixel a micron, overflow from dark red to yellow, partitions outlined in grey
pixels = [[(0, 0, 0)] * width for _ in range(height)]
for y in range(height):
    for x in range(width):
        level = overflow[y][x] / peak
        if level > 0:
            pixels[y][x] = (255, int(255 * level), 0) if level > 0.5 else (int(100 + 310 * level), 0, 0)

for name, master, px, py, orient in re.findall(
        r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", definition):
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    left, bottom = int(px) // units, int(py) // units
    right, top = min(width - 1, left + int(w)), min(height - 1, bottom + int(h))
    for x in range(left, right + 1):
        pixels[bottom][x] = pixels[top][x] = (128, 128, 128)
    for y in range(bottom, top + 1):
        pixels[y][left] = pixels[y][right] = (128, 128, 128)

scale = 3
rows = b""
for y in reversed(range(height)):
    line = b"".join(bytes(pixels[y][x]) * scale for x in range(width))
    rows += (b"\x00" + line) * scale


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
with open(out_file, "wb") as f:
    f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"{out_file}: peak overflow {peak} per um, {sum(map(sum, overflow))} in all")
