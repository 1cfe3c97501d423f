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
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    comps, nets = read_def(args.def_file)
    if not comps or not nets:
        print("unit-area: FAIL, no components or nets read from %s" % args.def_file)
        return 1
    missing = sorted({master for master in comps.values() if master not in sizes})
    if missing:
        print("unit-area: FAIL, no size for %s" % ", ".join(missing[:5]))
        return 1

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
        if 2 <= len(cells) <= args.fanout:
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
