#!/usr/bin/env python3
"""Hold the AXI master of a top to its setup and hold, timed with the block's model and flat, and the model to flat."""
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
    fields = lines[2].split() if len(lines) > 2 else []
    try:
        if len(fields) != 3 or fields[0] != "clock":
            raise ValueError
        clock = tuple(float(value) for value in fields[1:])
    except ValueError:
        fail(f"{path}: no clock line, the master's insertion and hold time")
    for line in lines[3:]:
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: cannot read '{line}'")
        try:
            values = tuple(None if value == "none" else float(value) for value in fields[1:3])
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
        slacks[fields[0]] = values, tuple(fields[3:5])
    if not slacks:
        fail(f"{path} has no master register")
    return clock, slacks


def worst(slacks, prefix, position):
    values = [pair[position] for name, (pair, ends) in slacks.items()
              if name.startswith(prefix) and pair[position] is not None]
    return min(values) if values else None


def path_name(register, far):
    if register.startswith("launch_"):
        return f"{register}/CLK to {far}"
    return f"{far} to {register}/D"


columns = [("corner", 8, "<"), ("view", 16, "<"), ("input setup", 13, ">"), ("input hold", 12, ">"),
           ("output setup", 14, ">"), ("output hold", 13, ">"), ("clock after pin", 17, ">"), ("hold time", 11, ">")]
print("".join(f"{title:{align}{width}}" for title, width, align in columns))
largest = (0.0, "")
lowest = None
timed = 0
for corner, flat_path, model_path, opensta_path in args.corner:
    views = {"flat": read(flat_path, corner, "flat"), "model": read(model_path, corner, "model"),
             "model, OpenSTA": read(opensta_path, corner, "model")}
    flat = views["flat"][1]
    for view, (clock, slacks) in views.items():
        if set(slacks) != set(flat):
            fail(f"{corner}: the {view} report has other master registers than flat")
        figures = [worst(slacks, prefix, position) for prefix in ["launch_", "capture_"] for position in [0, 1]]
        figures += list(clock)
        print(f"{corner:8}{view:16}" + "".join(f"{'-' if value is None else f'{value:.1f}':>{width}}"
                                              for value, (title, width, align) in zip(figures, columns[2:])))
        for name, (pair, ends) in slacks.items():
            for position, check in enumerate(["setup", "hold"]):
                value = pair[position]
                reference = flat[name][0][position]
                if (value is None) != (reference is None):
                    fail(f"{corner}: {name} has a {check} path in only one of flat and {view}")
                if value is None:
                    continue
                if lowest is None or value < lowest[0]:
                    lowest = (value, check, path_name(name, ends[position]), f"{view}, {corner}")
                if view == "flat":
                    continue
                timed += 1
                difference = value - reference
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{name} {check}, {view}, {corner}")
if not timed:
    fail("no master register has a timed path")
slack, check, path, where = lowest
if slack < 0:
    master = f"the master misses {check} by {-slack:.1f} ps from {path}, {where}"
else:
    master = f"worst master slack {slack:+.1f} ps, {check} from {path}, {where}"
model = f"largest difference from flat {largest[0]:+.1f} ps ({largest[1]}), tolerance {args.tolerance:g} ps"
if slack < 0 or abs(largest[0]) > args.tolerance:
    fail(f"{master}; {model}")
print(f"check-axi-model: PASS ({master}; {model})")
