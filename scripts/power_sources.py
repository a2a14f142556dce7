#!/usr/bin/env python3
import re
import sys

BUMP_PITCH = 50.0   # um, in x and y, for each rail
VDD_FIRST = 25.0    # um from the die's south-west corner to the first VDD bump, in x and y
VSS_OFFSET = 25.0   # um, VSS bumps sit this far north-east of the VDD bumps

if len(sys.argv) != 2:
    sys.exit("usage: power_sources.py DEF")

# DIE AND M9 STRAPS
units = 1000.0
die = None
straps = {"VDD": [], "VSS": []}
net = None
in_special = False
with open(sys.argv[1]) as def_file:
    for line in def_file:
        if match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line):
            units = float(match[1])
        elif match := re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
            die = [float(value) / units for value in match.groups()]
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            if match := re.match(r"\s*-\s+(\S+)", line):
                net = match[1]
            wire = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)(.*)", line)
            if wire and net in straps:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)", wire[2])
                if len(points) == 2 and points[1][0] in ("*", points[0][0]):
                    x = float(points[0][0]) / units
                    y_ends = sorted(float(point[1]) / units for point in points if point[1] != "*")
                    straps[net].append((x, y_ends[0], y_ends[-1]))

if die is None:
    sys.exit(f"power_sources: no DIEAREA in {sys.argv[1]}")
for name, xs in straps.items():
    if not xs:
        sys.exit(f"power_sources: no vertical M9 strap of {name} in {sys.argv[1]}")

# FEED POINTS
# A bump feeds the nearest M9 strap of its rail that runs under it, at the bump's height.
x_min, y_min, x_max, y_max = die
lines = []
counts = []
for name, first in (("VDD", VDD_FIRST), ("VSS", VDD_FIRST + VSS_OFFSET)):
    points = []
    y = y_min + first
    while y < y_max:
        x = x_min + first
        while x < x_max:
            under = [strap_x for strap_x, bottom, top in straps[name] if bottom <= y <= top]
            if not under:
                sys.exit(f"power_sources: no M9 strap of {name} at y = {y:.3f} in {sys.argv[1]}")
            strap = min(under, key=lambda strap_x: abs(strap_x - x))
            points.append(f'["M9", {strap:.3f}, {y:.3f}]')
            x += BUMP_PITCH
        y += BUMP_PITCH
    rows = [", ".join(points[i:i + 6]) for i in range(0, len(points), 6)]
    lines.append(f"sources.{name} = [\n    " + ",\n    ".join(rows) + ",\n]")
    counts.append(len(points))
print(f"# {counts[0]} VDD and {counts[1]} VSS feed points on a {x_max - x_min:.3f} x {y_max - y_min:.3f} um die, "
      f"written by scripts/power_sources.py from {sys.argv[1]}")
print("\n".join(lines))
