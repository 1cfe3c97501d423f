#!/usr/bin/env python3
import sys
from pathlib import Path

name = sys.argv[1]
reports = [Path(item) for item in sys.argv[2:]]
problems = []
unchecked = []
spares = []
worst = (-1.0, "no figure")

for report in reports:
    if not report.is_file():
        problems.append(f"{report} is missing")
        continue
    lines = report.read_text().splitlines()
    corner = lines[0].split()[1] if lines and lines[0].startswith("corner ") else report.stem
    if not lines or not lines[-1].startswith("verdict "):
        problems.append(f"{report} ends before its verdict")
        continue
    fields = lines[-1].split(maxsplit=3)
    if len(fields) < 3 or fields[1] not in ("PASS", "FAIL"):
        problems.append(f"{report}: unreadable verdict line: {lines[-1]}")
        continue
    ratio = float(fields[2])
    figure = fields[3] if len(fields) > 3 else ""
    for line in lines:
        if line.startswith("not checked") and line not in unchecked:
            unchecked.append(line)
        # spare flops (release 1.3 on) that a check leaves out, with their count
        if line.startswith("spare ") and line not in spares:
            spares.append(line)
        if line.startswith("failure "):
            problems.append(f"{corner}: {line[len('failure '):]}")
    if fields[1] == "FAIL" and not any(p.startswith(f"{corner}:") for p in problems):
        problems.append(f"{corner}: failed without a reason")
    if ratio > worst[0]:
        worst = (ratio, f"{figure} at {corner}")

for line in unchecked:
    print(f"{name}: {line}")
for line in spares:
    print(f"{name}: {line}")
for problem in problems:
    print(f"{name}: {problem}")
verdict = "FAIL" if problems or not reports else "PASS"
spare_note = "".join(f"; {line}" for line in spares)
print(f"{name}: {verdict} (nearest its limit: {worst[1]}{spare_note})")
sys.exit(1 if verdict == "FAIL" else 0)
