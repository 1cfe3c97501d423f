#!/usr/bin/env python3
"""Cell count, area and threshold shares from the synthesis cell report."""
import re
import sys

SLVT_LIMIT = 28.0

counts = {"R": 0, "L": 0, "SL": 0}
total_cells = None
with open(sys.argv[1]) as report:
    for line in report:
        if total_cells is None:
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells", line)
            if match:
                total_cells, total_area = int(match.group(1)), float(match.group(2))
                continue
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$", line)
        if match:
            counts[match.group(2)] += int(match.group(1))

if total_cells is None:
    sys.exit("cell_count: no total in " + sys.argv[1])
kit_cells = sum(counts.values())
print(f"cells {total_cells} area {total_area:.1f}")
for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"{name} {counts[vt]} {100.0 * counts[vt] / kit_cells:.1f}%")
slvt = 100.0 * counts["SL"] / kit_cells
if slvt > SLVT_LIMIT:
    sys.exit(f"cell_count: SLVT is {slvt:.1f}% of the cells, over {SLVT_LIMIT:.0f}%")
