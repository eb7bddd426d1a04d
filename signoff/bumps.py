#!/usr/bin/env python3
"""Writes the top's bump feed points into the [power] table of signoff/cancrinite_bf.toml."""
import math
import re
import sys

# BUMP ARRAY
# A bump of 16 um stands on every M9 strap of the grid, in rows 50 um apart centred on the straps' length, and feeds
# its strap at five points under its pad. The straps are read from the top's DEF, so the sources follow the
# floorplan. Rerun this after a floorplan change, once the final stage has written the DEF.
PAD = 16.0
ROW_PITCH = 50.0
PAD_POINTS = [-8.0, -4.0, 0.0, 4.0, 8.0]
STRIPE = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)")


def straps(text, net):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or "\nSPECIALNETS" not in text:
        sys.exit("bumps.py: the file has no DEF units or special nets")
    units = float(units.group(1))
    special = text[text.index("\nSPECIALNETS"):]
    body = re.search(r"^\s*- %s .*?;\s*$" % net, special, re.M | re.S)
    if not body:
        sys.exit(f"bumps.py: no special net {net} in the DEF")
    found = {}
    for width, x, y0, x1, y1 in STRIPE.findall(body.group(0)):
        if x1 not in ("*", x):
            continue
        low, high = sorted((int(y0), int(y1)))
        found[int(x)] = (low / units, high / units, int(width) / units)
    if not found:
        sys.exit(f"bumps.py: net {net} has no vertical M9 straps in the DEF")
    return [(x / units, *found[x]) for x in sorted(found)]


def rows(low, high):
    count = math.floor((high - low - PAD) / ROW_PITCH) + 1
    first = (low + high) / 2 - ROW_PITCH * (count - 1) / 2
    return [first + ROW_PITCH * row for row in range(count)]


def sources(text, net):
    points = []
    for x, low, high, width in straps(text, net):
        for y in rows(low, high):
            points += [f'["M9", {x:.3f}, {y + offset:.3f}]' for offset in PAD_POINTS]
    lines = [f"sources.{net} = ["]
    for start in range(0, len(points), 5):
        lines.append("    " + ", ".join(points[start:start + 5]) + ",")
    lines.append("]")
    return "\n".join(lines)


def_path = sys.argv[1] if len(sys.argv) > 1 else "build/cancrinite_bf/6_final.def"
path = sys.argv[2] if len(sys.argv) > 2 else "signoff/cancrinite_bf.toml"
design = open(def_path).read()
text = open(path).read()
block = "# bumps: written by signoff/bumps.py\n[power]\n" + sources(design, "VDD") + "\n" + sources(design, "VSS") + \
    "\n# end of bumps\n"
pattern = re.compile(r"# bumps: written by signoff/bumps.py\n.*?# end of bumps\n", re.S)
text = pattern.sub(lambda _: block, text) if pattern.search(text) else text.rstrip("\n") + "\n\n" + block
open(path, "w").write(text)
