#!/usr/bin/env python3
"""Draws a static drop map from the pin voltages of an IR run (ir/NET.voltage.csv of signoff)."""
import csv
import struct
import sys
import zlib

# SCALE
# One pixel a micron, the worst pin in it. Blue is no drop, red is the limit of 2.0% of the supply, and white is
# anything beyond it. The bar along the bottom edge runs over the same scale.
SUPPLY = 0.7
LIMIT_PCT = 2.0
BAR = 6


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 200)), (0.6, (80, 200, 80)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(start, end))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\0" + bytes(channel for pixel in pixels[row] for channel in pixel) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) +
                     chunk(b"IEND", b""))


if len(sys.argv) != 5:
    sys.exit("usage: ir_map.py VDD.voltage.csv VSS.voltage.csv DIE_WIDTH,DIE_HEIGHT out.png")
width, height = (int(round(float(size))) + 1 for size in sys.argv[3].split(","))
maps = []
for path, ground in ((sys.argv[1], False), (sys.argv[2], True)):
    worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY - volts
            spot = (int(float(row["X location"])), int(float(row["Y location"])))
            worst[spot] = max(worst.get(spot, 0.0), drop)
    if not worst:
        sys.exit(f"ir_map.py: no pin voltages in {path}")
    maps.append(worst)

# VDD above, VSS below, each with the scale bar under it
pixels = []
for worst in maps:
    for y in range(height - 1, -1, -1):
        line = []
        for x in range(width):
            drop = worst.get((x, y))
            line.append((0, 0, 0) if drop is None else colour(100 * drop / SUPPLY / LIMIT_PCT))
        pixels.append(line)
    for _ in range(BAR):
        pixels.append([colour(x / (width - 1)) for x in range(width)])
    pixels.append([(0, 0, 0)] * width)
write_png(sys.argv[4], pixels, width, len(pixels))
print(f"{sys.argv[4]}: VDD worst {100 * max(maps[0].values()) / SUPPLY:.2f}%, VSS worst "
      f"{100 * max(maps[1].values()) / SUPPLY:.2f}%")
