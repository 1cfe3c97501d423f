#!/usr/bin/env python3
"""Tabulate the hold and setup slack of each AXI output at the slow and fast corners."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--slow", required=True, help="report of scripts/axi_output_hold.tcl at the slow corner")
parser.add_argument("--fast", required=True, help="the same at the fast corner")
args = parser.parse_args()


def read(path, corner):
    outputs = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"axi-output-hold: cannot read {path}: {error.strerror}")
    if lines[0] != f"corner {corner}" or "end of outputs" not in lines:
        sys.exit(f"axi-output-hold: {path} is not a whole report of the {corner} corner")
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "output":
            continue
        if len(fields) != 6:
            sys.exit(f"axi-output-hold: {path}: cannot read '{line}'")
        hold, setup = (None if value == "none" else float(value) for value in (fields[2], fields[4]))
        outputs[fields[1]] = hold, setup, fields[3]
    if not outputs:
        sys.exit(f"axi-output-hold: {path} has no output")
    return outputs


slow = read(args.slow, "slow")
fast = read(args.fast, "fast")
if set(slow) != set(fast):
    sys.exit("axi-output-hold: the two corners report other outputs")


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def short(value):
    return max(0.0, -value) if value is not None else 0.0


print(f"{'output':16}{'hold slow':>11}{'hold fast':>11}{'short':>8}{'setup slow':>12}  from")
for port in sorted(slow, key=lambda name: (-max(short(slow[name][0]), short(fast[name][0])), name)):
    worst = max(short(slow[port][0]), short(fast[port][0]))
    start = fast[port][2] if short(fast[port][0]) >= short(slow[port][0]) else slow[port][2]
    print(f"{port:16}{figure(slow[port][0]):>11}{figure(fast[port][0]):>11}{worst:>8.1f}"
          f"{figure(slow[port][1]):>12}  {start}")

summary = []
for corner, outputs in [("slow", slow), ("fast", fast)]:
    missing = [port for port, (hold, setup, start) in outputs.items() if short(hold) > 0]
    if missing:
        port = max(missing, key=lambda name: short(outputs[name][0]))
        summary.append(f"{len(missing)} short of hold at {corner}, most {port} by {short(outputs[port][0]):.1f} ps")
    else:
        summary.append(f"none short of hold at {corner}")
setups = [setup for hold, setup, start in slow.values() if setup is not None]
summary.append(f"setup slack at slow {min(setups):+.1f} ps worst" if setups else "no setup path at slow")
print(f"axi-output-hold: {len(slow)} outputs, " + ", ".join(summary))
