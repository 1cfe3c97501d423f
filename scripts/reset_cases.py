#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

ASSERTIONS = ("write_held", "entered_together", "held_lane_period", "empty_until_write",
              "reader.release_empty", "writer.release_empty")
FAILED = re.compile(r"\bdut\.lanes\[\d\]\.(" + "|".join(map(re.escape, ASSERTIONS)) + r")(?![\w.])")

folder = Path(sys.argv[1])
runs = sys.argv[2].split()
cases = [entry.split("=", 1) for entry in sys.argv[3:]]
problems = []
rows = []


def outcome(case, run):
    log = folder / f"{case}.{run}.log"
    code = folder / f"{case}.{run}.rc"
    if not log.is_file() or not code.is_file():
        problems.append(f"{case}, run {run}: no log or exit code")
        return None
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    bench = verdicts[-1] if verdicts else "no verdict"
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    passed = code.read_text().strip() == "0" and lines[-1:] == ["BENCH PASS"]
    return passed, bench, Counter(FAILED.findall(text))


# the design itself
for run in runs:
    result = outcome("design", run)
    if result is None:
        continue
    passed, bench, failed = result
    rows.append(f"design  {run}  {'PASS' if passed else 'FAIL'} (bench {bench})  {dict(failed) or 'no assertion failed'}")
    if not passed or failed:
        problems.append(f"the design fails run {run}" + (f" on {', '.join(sorted(failed))}" if failed else ""))

# each copy with a planted fault
for entry in cases:
    if len(entry) != 2 or not entry[1]:
        problems.append(f"case {'='.join(entry)} names no assertion")
        continue
    case, names = entry[0], entry[1].split(",")
    unknown = [name for name in names if name not in ASSERTIONS]
    if unknown:
        problems.append(f"{case}: no assertion is named {', '.join(unknown)}")
    copies = sorted(Path("tests/cases/reset", case).glob("*.sv"))
    if len(copies) != 1 or not Path("rtl", copies[0].name).is_file():
        problems.append(f"tests/cases/reset/{case} holds no single copy of an RTL file")
    elif copies[0].read_text() == Path("rtl", copies[0].name).read_text():
        problems.append(f"tests/cases/reset/{case}/{copies[0].name} equals the RTL")
    seen = Counter()
    verdicts = []
    for run in runs:
        result = outcome(case, run)
        if result is None:
            continue
        seen.update(result[2])
        verdicts.append(f"{run} {result[1]}")
    rows.append(f"{case}  expects {','.join(names)}  bench {', '.join(verdicts)}  {dict(seen) or 'no assertion failed'}")
    missing = [name for name in names if not seen[name]]
    if missing:
        problems.append(f"{case} does not fail on {', '.join(missing)}")

print("\n".join(rows))
if problems:
    print("check-reset-assertions: FAIL (" + "; ".join(problems) + ")")
    sys.exit(1)
print(f"check-reset-assertions: PASS (the design passes {', '.join(runs)}, and each of {len(cases)} copies "
      "fails on the assertions that its fault must trip)")
