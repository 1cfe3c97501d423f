#!/usr/bin/env python3
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^verdict (PASS|FAIL) timed (\d+) negative (\d+)$")
SLACK = re.compile(r"^margin (.*) (setup|hold) slack (-?[0-9.]+) from ")

problems = []
negative = []
timed = 0
smallest = None
for report in (Path(item) for item in sys.argv[1:]):
    mode = report.name.split(".")[1] if report.name.count(".") >= 3 else report.stem
    if not report.is_file():
        problems.append(f"{report} is missing")
        continue
    lines = report.read_text().splitlines()
    verdicts = [match for match in map(VERDICT.match, lines) if match]
    if not lines or lines[-1] != "end of margins" or len(verdicts) != 1:
        problems.append(f"{report} ends before its verdict")
        continue
    timed += int(verdicts[0].group(2))
    found = [line[len("negative "):] for line in lines if line.startswith("negative ")]
    if len(found) != int(verdicts[0].group(3)):
        problems.append(f"{report}: {len(found)} negative lines against a verdict of {verdicts[0].group(3)}")
    negative += [f"{mode} {line}" for line in found]
    for line in lines:
        if match := SLACK.match(line):
            slack = float(match.group(3))
            if smallest is None or slack < smallest[0]:
                smallest = (slack, f"{mode} {match.group(2)} {match.group(1)}")

for line in negative:
    print(f"margins: negative {line}")
for problem in problems:
    print(f"margins: {problem}")
worst = f"smallest {smallest[0]:.1f} ps, {smallest[1]}" if smallest else "no path timed"
if negative or problems or not timed:
    reasons = [f"{len(negative)} of {timed} worst paths with negative slack"] if negative else []
    reasons += [f"{len(problems)} unreadable reports"] if problems else []
    reasons += ["no path timed"] if not timed else []
    print(f"margins: FAIL ({'; '.join(reasons)}; {worst})")
    sys.exit(1)
print(f"margins: PASS ({timed} worst paths timed, none negative; {worst})")
