import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser(description="Every shape of a layout inside the die area of its DEF")
parser.add_argument("gds")
parser.add_argument("def_file", metavar="def")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) that name the layers")
args = parser.parse_args()

# DIE AREA
die = None
units = None
with open(args.def_file) as text:
    for line in text:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
if die is None or units is None:
    sys.exit(f"check_outline: FAIL, {args.def_file} has no rectangular DIEAREA with units before it")

# LAYER NAMES
names = {}
for properties in tree.parse(args.layers).getroot().iter("properties"):
    name = properties.findtext("name", "")
    source = properties.findtext("source", "")
    match = re.match(r"(\d+)/(\d+)@", source)
    if match:
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:]) or name

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
scale = layout.dbu * units
outline = db.Box(*[round(value / scale) for value in die])

# SHAPES PER LAYER
# The flat bounding box of a layer holds every shape of the top and of every
# cell below it, so a shape past the die shows as a box past the outline.
failures = 0
rows = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    box = top.bbox(index)
    if box.empty():
        continue
    name = names.get((info.layer, info.datatype), "")
    reach = {
        "west": outline.left - box.left,
        "south": outline.bottom - box.bottom,
        "east": box.right - outline.right,
        "north": box.top - outline.top,
    }
    beyond = {side: value * layout.dbu for side, value in reach.items() if value > 0}
    if beyond:
        failures += 1
        sides = ", ".join(f"{side} {value:.3f}" for side, value in beyond.items())
        print(f"FAIL {info.layer}/{info.datatype} {name}: shapes past the die by (um) {sides}")
    rows.append((info.layer, info.datatype, name, box))

# EDGES
# What reaches each edge, and how close the rest comes, for the integration notes
for side in ("west", "south", "east", "north"):
    margins = []
    for layer, datatype, name, box in rows:
        margin = {"west": box.left - outline.left, "south": box.bottom - outline.bottom,
                  "east": outline.right - box.right, "north": outline.top - box.top}[side]
        margins.append((margin, name or f"{layer}/{datatype}"))
    on_edge = sorted(name for margin, name in margins if margin == 0)
    inside = [(margin, name) for margin, name in margins if margin > 0]
    nearest = min(inside) if inside else None
    print(f"{side}: on the edge {', '.join(on_edge) or 'nothing'}; "
          + (f"nearest other {nearest[0] * layout.dbu:.3f} um ({nearest[1]})" if nearest else "nothing else"))

if not rows:
    failures += 1
    print(f"FAIL {args.gds} holds no shapes")

print(f"check_outline: {'PASS' if failures == 0 else 'FAIL'}, {len(rows)} layers of {args.gds} against the die "
      f"({die[0] / units:.3f}, {die[1] / units:.3f}) ({die[2] / units:.3f}, {die[3] / units:.3f}) um, "
      f"{failures} with shapes past it")
sys.exit(1 if failures else 0)
