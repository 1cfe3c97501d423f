#!/usr/bin/env python3
"""Compare the AXI slacks of a top timed with the block's model and flat."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tolerance", type=float, required=True, help="largest difference from flat, in ps")
parser.add_argument("--corner", nargs=4, action="append", required=True,
                    metavar=("NAME", "FLAT", "MODEL", "OPENSTA"), help="a corner and its three reports")
args = parser.parse_args()


def fail(text):
    print(f"check-axi-model: FAIL ({text})")
    sys.exit(1)


def read(path, corner, view):
    slacks = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if lines[:2] != [f"corner {corner}", f"view {view}"]:
        fail(f"{path} is not the {view} report of the {corner} corner")
    for line in lines[2:]:
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: cannot read '{line}'")
        try:
            slacks[fields[0]] = tuple(None if value == "none" else float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
    if not slacks:
        fail(f"{path} has no master register")
    return slacks


def worst(slacks, prefix, position):
    values = [pair[position] for name, pair in slacks.items() if name.startswith(prefix) and pair[position] is not None]
    return min(values) if values else None


print(f"{'corner':8}{'view':16}{'input setup':>13}{'input hold':>12}{'output setup':>14}{'output hold':>13}")
largest = (0.0, "")
timed = 0
for corner, flat_path, model_path, opensta_path in args.corner:
    views = {"flat": read(flat_path, corner, "flat"), "model": read(model_path, corner, "model"),
             "model, OpenSTA": read(opensta_path, corner, "model")}
    flat = views["flat"]
    for view, slacks in views.items():
        if set(slacks) != set(flat):
            fail(f"{corner}: the {view} report has other master registers than flat")
        figures = [worst(slacks, prefix, position) for prefix in ["launch_", "capture_"] for position in [0, 1]]
        print(f"{corner:8}{view:16}" + "".join(f"{'-' if value is None else f'{value:.1f}':>{width}}"
                                              for value, width in zip(figures, [13, 12, 14, 13])))
        if view == "flat":
            continue
        for name, pair in slacks.items():
            for position, check in enumerate(["setup", "hold"]):
                if (pair[position] is None) != (flat[name][position] is None):
                    fail(f"{corner}: {name} has a {check} path in only one of flat and {view}")
                if pair[position] is None:
                    continue
                timed += 1
                difference = pair[position] - flat[name][position]
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{name} {check}, {view}, {corner}")
if not timed:
    fail("no master register has a timed path")
summary = f"largest difference from flat {largest[0]:+.1f} ps ({largest[1]}), tolerance {args.tolerance:g} ps"
if abs(largest[0]) > args.tolerance:
    fail(summary)
print(f"check-axi-model: PASS ({summary})")
