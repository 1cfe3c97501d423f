#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

RUNS = ["func_1125", "func_1200", "shift"]
SIDES = ["setup", "hold"]
HEADER = re.compile(r"^(corner|database|parasitics|side) ")
ARRIVAL = re.compile(r"^arrival (\S+) (\S+) early (-?[\d.]+) late (-?[\d.]+)$")
PATH = re.compile(r"^(launch|capture) (\S+) (\S+) (none|(-?[\d.]+) (\S+) (\S+))$")
THROUGH = re.compile(r"^through (\S+) (none|(-?[\d.]+) (\S+) (\S+))$")


def read(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end of eco leaves":
        raise ValueError(f"{path} does not end with its last line")
    data = {"arrival": {}, "launch": {}, "capture": {}, "through": {}}
    for line in lines[:-1]:
        if HEADER.match(line):
            continue
        match = ARRIVAL.match(line)
        if match:
            leaf, cell, early, late = match.groups()
            data["arrival"][(leaf, cell)] = (float(early), float(late))
            continue
        match = PATH.match(line)
        if match:
            kind, leaf, cell, rest, slack, start, end = match.groups()
            data[kind][(leaf, cell)] = None if rest == "none" else (float(slack), start, end)
            continue
        match = THROUGH.match(line)
        if match:
            net, rest, slack, start, end = match.groups()
            data["through"][net] = None if rest == "none" else (float(slack), start, end)
            continue
        raise ValueError(f"{path}: unparsed line '{line}'")
    return data


def worst(entries):
    values = [entry for entry in entries if entry is not None]
    return min(values, key=lambda entry: entry[0]) if values else None


def text(entry):
    return "none" if entry is None else f"{entry[0]:.1f}"


def main():
    parser = argparse.ArgumentParser(description="paths of a metal-only round, before and after")
    parser.add_argument("--before-tag", required=True)
    parser.add_argument("--after-tag", required=True)
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    rows = []
    for run in RUNS:
        for side in SIDES:
            try:
                before = read(args.folder / f"{args.before_tag}.{run}.{side}.rpt")
                after = read(args.folder / f"{args.after_tag}.{run}.{side}.rpt")
            except ValueError as error:
                print(f"r14-leaves: FAIL ({error})")
                return 1
            common = sorted(set(before["arrival"]) & set(after["arrival"]))
            added = sorted(set(after["arrival"]) - set(before["arrival"]))
            lost = sorted(set(before["arrival"]) - set(after["arrival"]))
            if lost:
                failures.append(f"{run} {side}: sinks left their leaf: {', '.join(cell for _, cell in lost)}")
            shift_early = max((abs(after["arrival"][key][0] - before["arrival"][key][0]) for key in common), default=0.0)
            shift_late = max((abs(after["arrival"][key][1] - before["arrival"][key][1]) for key in common), default=0.0)
            for kind in ("launch", "capture"):
                for key in common:
                    if key in before[kind] and before[kind][key] is not None and after[kind].get(key) is None:
                        failures.append(f"{run} {side}: {key[1]} lost its {kind} paths")
            old = worst([before[kind].get(key) for kind in ("launch", "capture") for key in common])
            new = worst([after[kind].get(key) for kind in ("launch", "capture") for key in common])
            sinks = worst([after[kind].get(key) for kind in ("launch", "capture") for key in added])
            through = worst(list(after["through"].values()))
            if not after["through"]:
                failures.append(f"{run} {side}: no added net was timed")
            for label, entry in (("touched leaves", new), ("added sinks", sinks), ("added nets", through)):
                if entry is not None and entry[0] < 0:
                    failures.append(f"{run} {side}: {label} {entry[0]:.1f} ps from {entry[1]} to {entry[2]}")
            rows.append((run, side, len(common), len(added), shift_early, shift_late, old, new, sinks, through))

    print(f"{'run':<10} {'check':<6} {'sinks':>5} {'added':>5} {'arrival shift':>13} "
          f"{'leaves 1.3':>10} {'leaves 1.4':>10} {'added sinks':>11} {'added nets':>10}")
    for run, side, common, added, early, late, old, new, sinks, through in rows:
        print(f"{run:<10} {side:<6} {common:>5} {added:>5} {max(early, late):>11.1f} ps "
              f"{text(old):>10} {text(new):>10} {text(sinks):>11} {text(through):>10}")
    for run, side, *_, new, sinks, through in rows:
        for label, entry in (("touched leaves", new), ("added sinks", sinks), ("added nets", through)):
            if entry is not None:
                print(f"worst {run} {side} {label}: {entry[0]:.1f} ps from {entry[1]} to {entry[2]}")
    if failures:
        for failure in failures:
            print(f"failure: {failure}")
        print(f"r14-leaves: FAIL ({len(failures)} failures)")
        return 1
    least = min(entry[0] for row in rows for entry in row[7:] if entry is not None)
    shift = max(max(row[4], row[5]) for row in rows)
    print(f"r14-leaves: PASS (least slack {least:.1f} ps over touched leaves, added sinks and nets; "
          f"clock arrival at the other sinks moved {shift:.1f} ps at most)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
