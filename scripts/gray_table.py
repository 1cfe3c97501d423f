#!/usr/bin/env python3
"""Every Gray pointer bus and flag crossing against its bounds, from the
reports of make check-gray at the slow and fast corners, as a reST table.
"""
import argparse
import re
import sys
import textwrap
from pathlib import Path

BUS = re.compile(r"^bus lane (\d) (write|read) (\S+) bits (\d+) delay ([\d.]+) limit (\d+) (PASS|FAIL) "
                 r"spread ([\d.]+) limit (\d+) (PASS|FAIL)$")
FLAG = re.compile(r"^flag lane (\d) (\S+) from (\S+) delay ([\d.]+) limit (\d+) (PASS|FAIL)$")
SUM = re.compile(r"^lane (\d) write ([\d.]+) read ([\d.]+) lane_skew ([\d.]+) core_skew ([\d.]+) "
                 r"sum ([\d.]+) limit ([\d.]+) (PASS|FAIL)$")
SKEW = 80


def read(path):
    if not path.is_file():
        sys.exit(f"gray_table: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("verdict "):
        sys.exit(f"gray_table: {path} ends before its verdict")
    buses, flags, sums = {}, {}, {}
    for line in lines:
        if match := BUS.match(line):
            lane, direction, owner, bits, delay, _, _, spread, _, _ = match.groups()
            buses[(int(lane), direction)] = (owner, int(bits), float(delay), float(spread))
        elif match := FLAG.match(line):
            lane, cell, launch, delay, _, _ = match.groups()
            kind = "overflow" if ".overflow_sync." in cell else "reset acknowledge"
            flags[(int(lane), kind)] = (cell.split("$")[0], float(delay))
        elif match := SUM.match(line):
            lane, write, read_delay, lane_skew, core_skew, total, limit, _ = match.groups()
            sums[int(lane)] = (float(write), float(read_delay), float(lane_skew), float(core_skew), float(total), float(limit))
        elif line.startswith(("bus ", "flag ", "lane ")):
            sys.exit(f"gray_table: {path}: unparsed line: {line}")
    if len(buses) != 8 or len(flags) != 8 or len(sums) != 4:
        sys.exit(f"gray_table: {path} has {len(buses)} buses, {len(flags)} flags and {len(sums)} lane sums, expected 8, 8 and 4")
    return buses, flags, sums


def row(cells):
    print("   * - " + cells[0])
    for cell in cells[1:]:
        print("     - " + cell)


def check_period(path, sums, period):
    for lane, figures in sums.items():
        if abs(figures[5] - period) > 0.05:
            sys.exit(f"gray_table: {path} holds lane {lane} to {figures[5]:.1f} ps, not to the period of {period:.1f} ps")


def tables(slow, fast, period):
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 8 18 34 8 16 16")
    print()
    row(["Lane", "Crossing", "First synchronizer", "Bits", "Delay SS / FF (ps)", "Spread SS / FF (ps)"])
    for lane in range(4):
        for direction, name in (("write", "write pointer"), ("read", "read pointer")):
            owner, bits, delay, spread = slow[0][(lane, direction)]
            _, _, fast_delay, fast_spread = fast[0][(lane, direction)]
            row([str(lane), name, f"``{owner}``", str(bits), f"{delay:.1f} / {fast_delay:.1f}", f"{spread:.1f} / {fast_spread:.1f}"])
        for kind in ("overflow", "reset acknowledge"):
            cell, delay = slow[1][(lane, kind)]
            _, fast_delay = fast[1][(lane, kind)]
            row([str(lane), kind, f"``{cell}``", "1", f"{delay:.1f} / {fast_delay:.1f}", "n/a"])
    print()
    print("A lane's two pointer crossings and the skews of both clock trees must sum")
    print(f"to less than one core period ({period:.1f} ps), so that the fill that each side")
    print("computes is late by at most one word. The skews are taken without derates.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 8 10 14 14 14 14 14")
    print()
    row(["Lane", "Corner", "Write (ps)", "Read (ps)", "Lane skew (ps)", "Core skew (ps)", "Sum (ps)"])
    for lane in range(4):
        for corner, report in (("SS", slow), ("FF", fast)):
            write, read_delay, lane_skew, core_skew, total, _ = report[2][lane]
            row([str(lane), corner, f"{write:.1f}", f"{read_delay:.1f}", f"{lane_skew:.1f}", f"{core_skew:.1f}", f"{total:.1f}"])

    worst_delay = max(max(max(v[2] for v in report[0].values()), max(v[1] for v in report[1].values())) for report in (slow, fast))
    worst_spread = max(max(v[3] for v in report[0].values()) for report in (slow, fast))
    worst_sum = max(max(v[4] for v in report[2].values()) for report in (slow, fast))
    print()
    print(f"Worst figures: delay {worst_delay:.1f} ps of 400, spread {worst_spread:.1f} ps of 150, "
          f"sum {worst_sum:.1f} ps of {period:.1f}.")


def grade(text):
    fields = text.split("|")
    if len(fields) != 6 or not all(fields):
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME|RUN|SLOW|FAST|PERIOD|BUS_BOUND")
    name, run, slow, fast, period, bound = fields
    try:
        return name, run, Path(slow), Path(fast), positive(period), positive(bound)
    except argparse.ArgumentTypeError as error:
        raise argparse.ArgumentTypeError(f"{text!r}: {error}")


def positive(text):
    try:
        value = float(text)
    except ValueError:
        value = 0.0
    if not 0 < value < float("inf"):
        raise argparse.ArgumentTypeError(f"{text!r} is not a positive number")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--period", type=positive, default=888.9, help="core period of the build (ps)")
    parser.add_argument("--bus-bound", type=positive, default=350.0, help="constrained delay of a pointer bus (ps)")
    parser.add_argument("--grade", type=grade, action="append", default=[],
                        help="a further speed grade, NAME|RUN|SLOW|FAST|PERIOD|BUS_BOUND")
    args = parser.parse_args()
    slow, fast = read(args.slow), read(args.fast)
    for path, report in ((args.slow, slow), (args.fast, fast)):
        check_period(path, report[2], args.period)
    grades = []
    for name, run, slow_path, fast_path, period, bound in args.grade:
        if 2 * bound + 2 * SKEW >= period:
            sys.exit(f"gray_table: speed grade {name}: two crossings of {bound:g} ps and two skews of {SKEW} ps "
                     f"do not fit in {period:.1f} ps")
        reports = read(slow_path), read(fast_path)
        for path, report in zip((slow_path, fast_path), reports):
            check_period(path, report[2], period)
        grades.append((name, run, period, bound, reports))

    print(f".. generated by scripts/gray_table.py from make check-gray, {args.run}; do not edit")
    print()
    print("Each crossing runs from the launch flop's clock pin to the D pin of the first")
    print("synchronizer flop, as the maximum delay in the constraints measures it. The")
    print("limits are 400 ps for the delay and 150 ps for the spread between the bits")
    print(f"of a bus, and the constraints hold the pointer buses to {args.bus_bound:g} ps and the flags")
    print("to 400 ps.")
    print()
    tables(slow, fast, args.period)

    for name, run, period, bound, (grade_slow, grade_fast) in grades:
        title = f"Speed grade {name}"
        print()
        print(title)
        print("-" * len(title))
        print()
        print(textwrap.fill(
            f"Speed grade {name} runs ``core_clk`` at {period:.1f} ps. Its constraints hold each pointer bus "
            f"to {bound:g} ps, because a lane's two crossings and two clock skews of {SKEW} ps must stay below "
            f"one period (2 x {bound:g} + 2 x {SKEW} = {2 * bound + 2 * SKEW:g} ps). The flags and the limits "
            f"of 400 ps and 150 ps are those above. The figures are from {run}.", width=78, break_on_hyphens=False))
        print()
        tables(grade_slow, grade_fast, period)


if __name__ == "__main__":
    main()
