#!/usr/bin/env python3
"""Placed area by unit from a DEF, the plan's basis for the regions of a floorplan.

A cell whose name carries a unit's instance path counts to that unit. Any other
cell (repair and hold buffers, generic logic names) counts to the unit that most
of its neighbours on nets of at most --fanout pins belong to, repeated until no
cell changes. Cells that stay unassigned, spares, taps and fill are listed apart.
"""
import argparse
import collections
import re
import sys

# unit of each instance path prefix; the resampler splits into its output stage
# (the output sample registers) and its input side (window, taps and phase)
UNITS = [
    ("interpolate.output_sample", "resampler output stage"),
    ("interpolate.", "resampler input side"),
    ("lanes.writer", "lane write halves"),
    ("lanes.reader", "lane read halves"),
    ("lanes.", "lane read halves"),
    ("align.", "deskew"),
    ("mixer.", "NCO and mixer"),
    ("accumulate.", "accumulator"),
    ("registers.", "AXI slave and registers"),
    ("resets.", "resets and clocks"),
    ("cfg_clock", "resets and clocks"),
    ("lane_clock", "resets and clocks"),
]


def unit_of(name):
    clean = re.sub(r"\[\d+\]", "", name.replace("\\", ""))
    for prefix, unit in UNITS:
        if clean.startswith(prefix):
            return unit
    return None


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    comps = {}
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                comps[words[1]] = words[2]
                continue
            pins = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 1] != "PIN":
                    pins.append(words[index + 1])
                index += 4
            nets.append((words[1], pins))
    return comps, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--run", default="")
    parser.add_argument("--regions", help="region table: name|units|boxes")
    parser.add_argument("--members", help="write each assigned cell and its region here")
    parser.add_argument("--plan-def", help="with --regions, the DEF whose unit areas plan each region")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    try:
        comps, nets, kind, unit, rounds = attribute(args.def_file, sizes, args.fanout)
    except ValueError as error:
        print("unit-area: FAIL, %s" % error)
        return 1
    regions = read_regions(args.regions) if args.regions else []
    if args.members:
        by_unit = {name: region for region, units, _ in regions for name in units}
        with open(args.members, "w") as out:
            for name in sorted(unit):
                if unit[name] in by_unit:
                    out.write("%s %s\n" % (name, by_unit[unit[name]]))
        return 0
    if regions:
        return density(args, sizes, comps, regions)
    print_table(args, sizes, comps, kind, unit, rounds)
    return 0


def read_regions(path):
    regions = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, units, boxes = line.split("|")
            boxes = [tuple(float(value) for value in box.split()) for box in boxes.split(";")]
            if any(len(box) != 4 for box in boxes):
                raise SystemExit("unit-area: FAIL, region %s has a box without four corners" % name)
            regions.append((name, units.split(","), boxes))
    return regions


def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and ("PLACED" in words or "FIXED" in words):
                index = words.index("(")
                places[words[1]] = (words[2], int(words[index + 1]), int(words[index + 2]))
    return places


def density(args, sizes, comps, regions):
    plan = collections.Counter()
    if args.plan_def:
        plan_comps, _, plan_kind, plan_unit, _ = attribute(args.plan_def, sizes, args.fanout)
        for name, master in plan_comps.items():
            if name in plan_unit and plan_unit[name]:
                plan[plan_unit[name]] += sizes[master]
    places = read_places(args.def_file)
    if not places:
        print("unit-area: FAIL, no placed components in %s" % args.def_file)
        return 1
    dbu = 1000.0
    print("Density by region%s" % (", " + args.run if args.run else ""))
    print()
    rule = "=" * 14 + "  " + "=" * 10 + "  " + "=" * 10 + "  " + "=" * 10 + "  " + "=" * 10
    print(rule)
    print("%-14s  %10s  %10s  %10s  %10s" % ("Region", "Area (um2)", "Planned", "Placed", "Cells"))
    print(rule)
    for name, units, boxes in regions:
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        cells = 0.0
        count = 0
        for inst, (master, x, y) in places.items():
            if master.startswith("FILLER") or master.startswith("DECAP") or master.startswith("fakeram"):
                continue
            centre_x = x / dbu
            centre_y = y / dbu
            for x1, y1, x2, y2 in boxes:
                if x1 <= centre_x < x2 and y1 <= centre_y < y2:
                    cells += sizes[master]
                    count += 1
                    break
        planned = sum(plan[unit] for unit in units) / area if args.plan_def else None
        print("%-14s  %10.1f  %10s  %9.1f%%  %10d" % (name, area, "%.1f%%" % (100 * planned) if planned is not None else "-",
                                                     100 * cells / area, count))
    print(rule)
    return 0


def attribute(path, sizes, fanout):
    comps, nets = read_def(path)
    if not comps or not nets:
        raise ValueError("no components or nets read from %s" % path)
    missing = sorted({master for master in comps.values() if master not in sizes})
    if missing:
        raise ValueError("no size for %s" % ", ".join(missing[:5]))

    kind = {}
    for name, master in comps.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            kind[name] = "fill, decap and taps"
        elif name.startswith("spare_"):
            kind[name] = "spares"
        elif master.startswith("fakeram"):
            kind[name] = "SRAM"
    unit = {name: unit_of(name) for name in comps if name not in kind}

    neighbours = collections.defaultdict(list)
    for _, pins in nets:
        cells = [pin for pin in pins if pin in unit]
        if 2 <= len(cells) <= fanout:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)

    changed = True
    rounds = 0
    while changed and rounds < 50:
        changed = False
        rounds += 1
        for name in unit:
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other] is not None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
    return comps, nets, kind, unit, rounds


def print_table(args, sizes, comps, kind, unit, rounds):
    area = collections.Counter()
    count = collections.Counter()
    for name, master in comps.items():
        label = kind.get(name) or unit.get(name) or "unassigned"
        area[label] += sizes[master]
        count[label] += 1

    order = [unit_name for _, unit_name in UNITS]
    order = list(dict.fromkeys(order)) + ["unassigned", "spares", "SRAM", "fill, decap and taps"]
    cells_total = sum(area[label] for label in order if label not in ("SRAM", "fill, decap and taps"))
    print("Placed area by unit%s" % (", " + args.run if args.run else ""))
    print()
    print("=" * 26 + "  " + "=" * 9 + "  " + "=" * 11 + "  " + "=" * 8)
    print("%-26s  %9s  %11s  %8s" % ("Unit", "Cells", "Area (um2)", "Share"))
    print("=" * 26 + "  " + "=" * 9 + "  " + "=" * 11 + "  " + "=" * 8)
    for label in order:
        if count[label] == 0:
            continue
        share = "%.1f%%" % (100 * area[label] / cells_total) if label not in ("SRAM", "fill, decap and taps") else "-"
        print("%-26s  %9d  %11.1f  %8s" % (label, count[label], area[label], share))
    print("=" * 26 + "  " + "=" * 9 + "  " + "=" * 11 + "  " + "=" * 8)
    print()
    print("standard cells without fill and taps: %.1f um2 in %d rounds of assignment" % (cells_total, rounds))


if __name__ == "__main__":
    sys.exit(main())
