#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 28.0

if len(sys.argv) != 2:
    sys.exit("usage: check_vt_mix.py DEF")

# COMPONENTS
# Physical-only cells (taps, fill, decap) carry no logic, so they count for no flavour.
flavours = {"L": 0, "SL": 0, "R": 0}
in_components = False
with open(sys.argv[1]) as def_file:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match[1]
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            flavour = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
            if flavour:
                flavours[flavour[1]] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"check_vt_mix: FAIL, no standard cells found in {sys.argv[1]}")
share = 100.0 * flavours["SL"] / total
print(f"cells {total}: LVT {flavours['L']}, SLVT {flavours['SL']}, RVT {flavours['R']}")
if share > LIMIT_PCT:
    sys.exit(f"check_vt_mix: FAIL, SLVT is {share:.2f}% of the cells, at most {LIMIT_PCT:g}% allowed")
print(f"check_vt_mix: PASS, SLVT is {share:.2f}% of the cells, at most {LIMIT_PCT:g}% allowed")
