#!/usr/bin/env python3
import argparse
import collections
import re
import sys

RAILS = ("VDD", "VSS")
POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?"
                       r"(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW])| \+ UNPLACED)? ;$")
NET = re.compile(r"- (\S+)(?: \( \S+ \S+ \))*(?: \+ USE \w+)?( ;)?$")
WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? %s(?: %s| (\S+))?( ;)?$"
                  % (POINT, POINT))
CORNERS = {(0, 0): "south-west", (1, 0): "south-east", (0, 1): "north-west", (1, 1): "north-east"}


class Fail(Exception):
    pass


Strap = collections.namedtuple("Strap", "rail layer x low high")


def read_macros(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return {macro: size for macro, size in sizes.items() if macro in blocks}


def read_def(path, layer, macro_sizes):
    units = None
    die = None
    straps = []
    macros = []
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            where = "%s:%d" % (path, number)

            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS "):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA "):
                    found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not found:
                        raise Fail("unparsed die area at %s" % where)
                    die = tuple(int(value) for value in found.groups())
                elif re.fullmatch(r"(COMPONENTS|SPECIALNETS) \d+ ;", text):
                    section = text.split()[0]
                continue
            if text == "END " + section:
                section = None
                continue

            # placed blocks
            if section == "COMPONENTS":
                found = COMPONENT.fullmatch(text)
                if not found:
                    raise Fail("unparsed component at %s" % where)
                name, master, x, y, orient = found.groups()
                if master in macro_sizes and x is not None:
                    width, height = (round(size * units) for size in macro_sizes[master])
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, int(x), int(y), int(x) + width, int(y) + height))
                continue

            # supply wires
            found = NET.fullmatch(text)
            if found:
                net = None if found.group(2) else found.group(1)
                continue
            found = WIRE.fullmatch(text)
            if not found or net is None:
                raise Fail("unparsed special wiring at %s" % where)
            wire_layer, width, x1, y1, x2, y2, via, end = found.groups()
            if net in RAILS and wire_layer == layer and via is None and x2 is not None:
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    raise Fail("%s wire of %s at %s does not run north-south" % (layer, net, where))
                low, high = sorted((int(y1), int(y2)))
                straps.append(Strap(net, layer, int(x1), low, high))
            if end:
                net = None

    if section is not None:
        raise Fail("%s of %s has no END" % (section, path))
    if units is None or die is None:
        raise Fail("no units or die area in %s" % path)
    for rail in RAILS:
        if not any(strap.rail == rail for strap in straps):
            raise Fail("no %s wires of %s in %s" % (layer, rail, path))
    return units, die, straps, macros


class Pattern:
    def __init__(self, units, die, straps, pitch, reach, feed):
        self.units = units
        self.die = die
        self.straps = sorted(straps, key=lambda strap: (strap.rail, strap.x))
        self.pitch = round(pitch * units)
        self.half = self.pitch // 2
        self.reach = round(reach * units)
        self.feed = round(feed * units)
        self.columns_cache = {}

    def columns(self, x0):
        if x0 not in self.columns_cache:
            low, high = self.die[0], self.die[2]
            first = -(x0 // self.half)
            last = (high - low - x0) // self.half
            columns = []
            for column in range(first, last + 1):
                x = low + x0 + column * self.half
                near = {}
                for rail in RAILS:
                    near[rail] = [strap for strap in sorted(self.straps, key=lambda strap: (abs(strap.x - x), strap.x))
                                  if strap.rail == rail and abs(strap.x - x) <= self.reach]
                columns.append((column, x, near))
            self.columns_cache[x0] = columns
        return self.columns_cache[x0]

    def rows(self, y0):
        low, high = self.die[1], self.die[3]
        first = -(y0 // self.pitch)
        last = (high - low - y0) // self.pitch
        return [(row, low + y0 + row * self.pitch) for row in range(first, last + 1)]

    def bumps(self, x0, y0):
        landed = []
        for row, y in self.rows(y0):
            for column, x, near in self.columns(x0):
                rail = RAILS[(column + row) % 2]
                for strap in near[rail]:
                    if strap.low <= y - self.feed and y + self.feed <= strap.high:
                        landed.append((rail, row, x, y, strap))
                        break
        return landed

    def counts(self, x0, y0):
        tally = [0, 0]
        columns = self.columns(x0)
        for row, y in self.rows(y0):
            low, high = y - self.feed, y + self.feed
            for column, _, near in columns:
                parity = (column + row) % 2
                for strap in near[RAILS[parity]]:
                    if strap.low <= low and high <= strap.high:
                        tally[parity] += 1
                        break
        return dict(zip(RAILS, tally))


def um(value, units):
    text = ("%.3f" % (value / units)).rstrip("0")
    return text + "0" if text.endswith(".") else text


def offset_pair(text):
    try:
        x, y = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError("expected X,Y in um, not %s" % text)
    return x, y


def nearest(bumps, corner):
    if corner is None or not bumps:
        return None
    return min(((x - corner[0]) ** 2 + (y - corner[1]) ** 2) ** 0.5 for _, _, x, y, _ in bumps)


def sources(pattern, bumps):
    lines = []
    for rail in RAILS:
        points = []
        for _, _, _, y, strap in sorted((bump for bump in bumps if bump[0] == rail),
                                           key=lambda bump: (bump[1] % 2, bump[4].x, bump[3])):
            for shift in (-pattern.feed, 0, pattern.feed):
                x, y_point = um(strap.x, pattern.units), um(y + shift, pattern.units)
                points.append('["%s", %s, %s]' % (strap.layer, x, y_point))
        lines.append("sources.%s = [" % rail)
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros of the array")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2, help="um, between rows and along a row on one rail")
    parser.add_argument("--step", type=float, default=0.12, help="um")
    parser.add_argument("--reach", type=float, default=10.8, help="um, bump centre to strap centre line")
    parser.add_argument("--feed", type=float, default=6.0, help="um, from the bump centre to each outer feed point")
    parser.add_argument("--reference-offset", type=offset_pair)
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--sources", help="file for the TOML sources of the worst offset")
    parser.add_argument("--sources-at", type=offset_pair, help="X,Y in um, writes this offset's sources instead")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    try:
        units, die, straps, macros = read_def(args.def_file, args.layer, read_macros(args.lef))
    except (Fail, OSError) as error:
        print("bump-offsets: FAIL (%s)" % error)
        return 1
    pattern = Pattern(units, die, straps, args.pitch, args.reach, args.feed)
    step = round(args.step * units)
    if step <= 0 or pattern.pitch % step or pattern.pitch % 2:
        print("bump-offsets: FAIL (a step of %s um does not divide the pitch of %s um)" % (args.step, args.pitch))
        return 1
    to_units = lambda pair: tuple(round(value * units) for value in pair)

    # far corner of the array
    corner = None
    corner_name = None
    if macros:
        box = (min(macro[1] for macro in macros), min(macro[2] for macro in macros),
               max(macro[3] for macro in macros), max(macro[4] for macro in macros))
        centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        far = max(CORNERS, key=lambda key: (box[2 * key[0]] - centre[0]) ** 2 + (box[1 + 2 * key[1]] - centre[1]) ** 2)
        corner = (box[2 * far[0]], box[1 + 2 * far[1]])
        corner_name = CORNERS[far]

    # The VDD sites repeat every pitch along a row and every pitch up, shifted by half a
    # pitch, so one square pitch of offsets holds every placement of the pattern once.
    offsets = range(0, pattern.pitch, step)
    tally = {}
    for x0 in offsets:
        for y0 in offsets:
            counts = pattern.counts(x0, y0)
            tally[(x0, y0)] = counts

    fewest = min(min(counts.values()) for counts in tally.values())
    candidates = []
    for (x0, y0), counts in tally.items():
        if min(counts.values()) == fewest:
            distance = nearest(pattern.bumps(x0, y0), corner)
            candidates.append((-(distance or 0), sum(counts.values()), x0, y0))
    candidates.sort()
    worst = candidates[0][2:]

    chosen = to_units(args.sources_at) if args.sources_at else worst
    chosen_bumps = pattern.bumps(*chosen)
    if args.sources:
        missing = [rail for rail in RAILS if not any(bump[0] == rail for bump in chosen_bumps)]
        if missing:
            print("bump-offsets: FAIL (no %s bump lands at offset %s, %s)"
                  % (" or ".join(missing), um(chosen[0], units), um(chosen[1], units)))
            return 1
        with open(args.sources, "w") as handle:
            handle.write(sources(pattern, chosen_bumps))

    # report
    report = []
    if args.run:
        report += ["Generated by %s, not edited by hand." % args.run, ""]
    width, height = die[2] - die[0], die[3] - die[1]
    report.append("Bumps per rail at every offset of the bump grid over %s, a die of %s by %s um."
                  % (args.def_file, um(width, units), um(height, units)))
    report.append("")
    strap_rows = []
    for rail in RAILS:
        own = [strap for strap in pattern.straps if strap.rail == rail]
        strap_rows.append((rail, len(own), um(own[0].x, units), um(own[-1].x, units),
                           um(min(s.low for s in own), units), um(max(s.high for s in own), units)))
    report += table(("Rail", "%s straps" % args.layer, "First x", "Last x", "Low y", "High y"), strap_rows)
    report.append("")
    sites = pattern.pitch // step
    report.append("Bump sites are %s um apart along a row and the rows are %s um apart. VDD and VSS alternate "
                  "from site to site and from row to row. An offset is the place of a VDD site from the lower-left "
                  "corner of the die, and %d by %d offsets at a step of %s um cover every placement of the pattern."
                  % (um(pattern.half, units), um(pattern.pitch, units), sites, sites, um(step, units)))
    report.append("")
    report.append("A bump lands when its centre is on the die and an %s strap of its rail lies within %s um of it in x "
                  "and covers %s um above and below it. It feeds the nearest such strap (the western one on a tie) "
                  "at three points, level with its centre and %s um above and below."
                  % (args.layer, um(pattern.reach, units), um(pattern.feed, units), um(pattern.feed, units)))
    report.append("")

    rail_rows = []
    for rail in RAILS:
        values = [counts[rail] for counts in tally.values()]
        low = min(values)
        rail_rows.append((rail, low, max(values), "%.1f%%" % (100 * values.count(low) / len(values))))
    report += table(("Rail", "Fewest bumps", "Most bumps", "Offsets at the fewest"), rail_rows)
    report.append("")

    spread = collections.Counter(min(counts.values()) for counts in tally.values())
    report += table(("Bumps on the poorer rail", "Offsets", "Share"),
                    [(count, spread[count], "%.1f%%" % (100 * spread[count] / len(tally))) for count in sorted(spread)])
    report.append("")

    if corner:
        report.append("The array of %d macros spans (%s, %s) to (%s, %s) um, and its %s corner (%s, %s) is the "
                      "farthest from the die centre."
                      % (len(macros), um(box[0], units), um(box[1], units), um(box[2], units), um(box[3], units),
                         corner_name, um(corner[0], units), um(corner[1], units)))
    else:
        report.append("No macro array was read, so ties are not broken on distance to it.")
    report.append("The worst offset has the fewest bumps on a rail. Among %d such offsets it is the one whose nearest "
                  "bump is farthest from that corner, then the one with fewer bumps in all, then the lowest x and y."
                  % len(candidates))
    report.append("")
    offset_rows = []
    labelled = [("worst", worst)]
    if args.reference_offset:
        labelled.append((args.reference_name, to_units(args.reference_offset)))
    if args.sources_at:
        labelled.append(("sources", chosen))
    for label, (x0, y0) in labelled:
        bumps = pattern.bumps(x0, y0)
        counts = pattern.counts(x0, y0)
        distance = nearest(bumps, corner)
        offset_rows.append((label, um(x0, units), um(y0, units), counts["VDD"], counts["VSS"],
                            "-" if distance is None else "%.2f" % (distance / units)))
    header = ("Offset", "x (um)", "y (um)", "VDD bumps", "VSS bumps", "Nearest bump to corner (um)")
    report += table(header, offset_rows)
    report.append("")
    counts = tally[worst]
    report.append("bump-offsets: worst offset (%s, %s) with %d VDD and %d VSS bumps"
                  % (um(worst[0], units), um(worst[1], units), counts["VDD"], counts["VSS"]))
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
