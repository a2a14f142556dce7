#!/usr/bin/env python3
import re
import sys

report, limit = sys.argv[1], float(sys.argv[2])
counts = {"LVT": 0, "SLVT": 0, "macro": 0, "other": 0}
area = dict.fromkeys(counts, 0.0)
for line in open(report):
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
    if not match:
        continue
    count, cell_area, cell = int(match[1]), float(match[2]), match[3]
    if cell == "cells":
        continue
    if cell.endswith("_ASAP7_75t_L"):
        kind = "LVT"
    elif cell.endswith("_ASAP7_75t_SL"):
        kind = "SLVT"
    elif cell.startswith("fakeram"):
        kind = "macro"
    else:
        kind = "other"
    counts[kind] += count
    area[kind] += cell_area

total = sum(counts.values())
if total == 0:
    sys.exit(f"no cells found in {report}")
cells = counts["LVT"] + counts["SLVT"]
slvt_pct = 100.0 * counts["SLVT"] / total
print(f"instances {total}")
for kind in counts:
    print(f"{kind:6s} {counts[kind]:8d} {100.0 * counts[kind] / total:6.2f} % {area[kind]:10.1f} um2")
print(f"standard cell area {area['LVT'] + area['SLVT']:.1f} um2 in {cells} cells")
print(f"SLVT {slvt_pct:.2f} % of instances, limit {limit:g} %")
if counts["other"]:
    sys.exit("cells of another threshold voltage were used")
if slvt_pct > limit:
    sys.exit(f"SLVT share {slvt_pct:.2f} % is over the limit of {limit:g} %")
