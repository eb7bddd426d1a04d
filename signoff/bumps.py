#!/usr/bin/env python3
"""Writes the top's bump feed points into the [power] table of signoff/cancrinite_bf.toml."""
import re
import sys

# BUMP ARRAY
# Each rail's M9 straps are 50 um apart (flow/cancrinite_bf/grid.tcl), the VSS straps first at 10 um from the core
# edge and the VDD straps 25 um further, the offsets counting to the straps' centre lines. A bump of 16 um stands on every strap every 50 um in y, and feeds the strap
# at five points under its pad.
CORE_X = 2.16
FIRST_STRAP = {"VSS": 10.0, "VDD": 35.0}
STRAPS = {"VSS": 9, "VDD": 8}
PITCH = 50.0
BUMP_ROWS = [15.0 + PITCH * row for row in range(5)]
PAD_POINTS = [-8.0, -4.0, 0.0, 4.0, 8.0]


def sources(net):
    points = []
    for strap in range(STRAPS[net]):
        x = CORE_X + FIRST_STRAP[net] + PITCH * strap
        for y in BUMP_ROWS:
            points += [f'["M9", {x:.2f}, {y + offset:.1f}]' for offset in PAD_POINTS]
    lines = [f"sources.{net} = ["]
    for start in range(0, len(points), 5):
        lines.append("    " + ", ".join(points[start:start + 5]) + ",")
    lines.append("]")
    return "\n".join(lines)


path = sys.argv[1] if len(sys.argv) > 1 else "signoff/cancrinite_bf.toml"
text = open(path).read()
block = "# bumps: written by signoff/bumps.py\n[power]\n" + sources("VDD") + "\n" + sources("VSS") + "\n# end of bumps\n"
pattern = re.compile(r"# bumps: written by signoff/bumps.py\n.*?# end of bumps\n", re.S)
text = pattern.sub(lambda _: block, text) if pattern.search(text) else text.rstrip("\n") + "\n\n" + block
open(path, "w").write(text)
