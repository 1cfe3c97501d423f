#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

DESIGNS = {"1.0": "design.json", "1.1": "eco/design.json"}
RTL = {"1.0": Path("rtl"), "1.1": Path("build/eco/src/rtl")}
CASES = Path("tests/cases/reset")
ASSERTIONS = ("write_held", "entered_together", "held_lane_period", "edge_before_release",
              "empty_until_write", "reader.release_empty", "writer.release_empty")
FAILED = re.compile(r"\bquetzal_dts_tb\.dut\.(?:lanes\[\d\]\.)?([\w.\[\]]+)")
PERIOD = re.compile(r"^test \S+ seed \d+ core period ([\d.]+) ns", re.M)


def parse(entry):
    """RELEASE:ITEM[+ITEM...]=EXPECT, where an item is a case folder or RELEASE/FILE"""
    target, _, expect = entry.partition("=")
    release, _, items = target.partition(":")
    label = f"{release}_{items.replace('/', '-')}"
    return label, release, [item for item in items.split("+") if item], expect


def sources(release):
    design = json.loads(Path(DESIGNS[release]).read_text())
    return design["files"], design["bench"]["files"]


def replacements(release, items, problems, label):
    """the files that replace design files, by name"""
    files = {}
    for item in items:
        if "/" in item:
            other, _, name = item.partition("/")
            if other not in RTL or not (RTL[other] / name).is_file():
                problems.append(f"{label}: no RTL file {item}")
                continue
            files[name] = RTL[other] / name
            continue
        copies = sorted((CASES / item).glob("*.sv"))
        if len(copies) != 1 or not (RTL[release] / copies[0].name).is_file():
            problems.append(f"{CASES}/{item} holds no single copy of an RTL file of {release}")
            continue
        if copies[0].read_text() == (RTL[release] / copies[0].name).read_text():
            problems.append(f"{copies[0]} equals the RTL of {release}")
        files[copies[0].name] = copies[0]
    return files


def write_list(folder, label, release, files, problems):
    design, bench = sources(release)
    names = {Path(path).name for path in design}
    for name in sorted(set(files) - names):
        problems.append(f"{label}: {name} is no design file of {release}")
    listed = [files.get(Path(path).name, path) for path in design] + bench
    for path in listed:
        if not Path(path).is_file():
            problems.append(f"{label}: {path} is missing")
    (folder / f"{label}.f").write_text("".join(f"{os.path.abspath(path)}\n" for path in listed))
    return label


def write_lists(folder, entries):
    problems = []
    labels = [write_list(folder, f"design_{release}", release, {}, problems) for release in DESIGNS]
    for entry in entries:
        label, release, items, _ = parse(entry)
        if release not in DESIGNS:
            problems.append(f"{entry}: no release {release}")
            continue
        labels.append(write_list(folder, label, release, replacements(release, items, [], label), problems))
    (folder / "lists.txt").write_text("".join(f"{label}\n" for label in labels))
    (folder / "problems.txt").write_text("".join(f"{problem}\n" for problem in problems))


def period_ns(text):
    """a core period in ns, or None"""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if 0 < value < float("inf") else None


def outcome(folder, label, run, problems, period=None):
    log = folder / f"{label}.{run}.log"
    code = folder / f"{label}.{run}.rc"
    if not log.is_file() or not code.is_file():
        problems.append(f"{label}, run {run}: no log or exit code")
        return None
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    bench = verdicts[-1] if verdicts else "no verdict"
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    passed = code.read_text().strip() == "0" and lines[-1:] == ["BENCH PASS"]

    # the testbench rounds the period to an even number of fs and prints it to 0.1 ps
    if period is not None:
        shown = PERIOD.search(text)
        if not shown:
            problems.append(f"{label}, run {run}: the testbench printed no core period")
        elif abs(float(shown.group(1)) - period) > 0.0001:
            problems.append(f"{label}, run {run}: core period {shown.group(1)} ns, not {period:g}")
    return passed, bench, Counter(FAILED.findall(text))


def judge(folder, runs, entries, period=None):
    problems = (folder / "problems.txt").read_text().splitlines()
    rows = []

    # each release's design
    for release in DESIGNS:
        label = f"design_{release}"
        if not any("/rtl/" in line for line in (folder / f"{label}.f").read_text().splitlines()):
            problems.append(f"{DESIGNS[release]} lists no RTL")
        for run in runs:
            result = outcome(folder, label, run, problems, period)
            if result is None:
                continue
            passed, bench, failed = result
            rows.append(f"{release} design  {run}  {'PASS' if passed else 'FAIL'} (bench {bench})  "
                        f"{dict(failed) or 'no assertion failed'}")
            if not passed or failed:
                problems.append(f"the {release} design fails run {run}"
                                + (f" on {', '.join(sorted(failed))}" if failed else ""))

    # each case, which must fail on the assertions named or, with none, on no assertion
    for entry in entries:
        label, release, items, expect = parse(entry)
        if release not in DESIGNS or not items or not expect:
            problems.append(f"case {entry} names no release, copy or assertion")
            continue
        replacements(release, items, problems, label)
        names = [] if expect == "none" else expect.split(",")
        unknown = [name for name in names if name not in ASSERTIONS]
        if unknown:
            problems.append(f"{label}: no assertion is named {', '.join(unknown)}")
        seen = Counter()
        verdicts = []
        for run in runs:
            result = outcome(folder, label, run, problems, period)
            if result is None:
                continue
            seen.update(result[2])
            verdicts.append(f"{run} {result[1]}")
            if result[1] == "no verdict":
                problems.append(f"{label}, run {run}: the testbench gave no verdict")
        rows.append(f"{release} {'+'.join(items)}  expects {expect}  bench {', '.join(verdicts)}  "
                    f"{dict(seen) or 'no assertion failed'}")
        if expect == "none" and seen:
            problems.append(f"{label} fails on {', '.join(sorted(seen))}")
        missing = [name for name in names if not seen[name]]
        if missing:
            problems.append(f"{label} does not fail on {', '.join(missing)}")

    print("\n".join(rows))
    if problems:
        print("check-reset-assertions: FAIL (" + "; ".join(problems) + ")")
        sys.exit(1)
    at_period = f" at a core period of {period:g} ns" if period is not None else ""
    print(f"check-reset-assertions: PASS (the 1.0 and 1.1 designs pass {', '.join(runs)}{at_period}, and each of "
          f"{len(entries)} cases fails on the assertions named for it or, where none are, on none)")


if sys.argv[1:2] == ["lists"]:
    write_lists(Path(sys.argv[2]), sys.argv[3:])
elif sys.argv[1:2] == ["judge"]:
    if sys.argv[4:5] == ["--period-ns"]:
        period = period_ns(sys.argv[5])
        if period is None:
            print(f"check-reset-assertions: FAIL (core period {sys.argv[5]!r} is not a number of ns)")
            sys.exit(1)
        judge(Path(sys.argv[2]), sys.argv[3].split(), sys.argv[6:], period)
    else:
        judge(Path(sys.argv[2]), sys.argv[3].split(), sys.argv[4:])
elif sys.argv[1:2] == ["period"] and len(sys.argv) == 3:
    if period_ns(sys.argv[2]) is None:
        print(f"check-reset-assertions: FAIL (RESET_PERIOD_NS={sys.argv[2]!r} is not a core period in ns)")
        sys.exit(1)
else:
    sys.exit("usage: reset_cases.py lists FOLDER CASE... | judge FOLDER RUNS [--period-ns NS] CASE... | period NS")
