#!/usr/bin/env python3
"""Copies a netlist with the test enable of its first clock gate moved to that gate's own enable."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.search(r"\n\s*ICG\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S)
if not gate:
    sys.exit(f"scan_gate_fault: no clock gate in {source}")
body = gate.group(2)
enable = re.search(r"\.ENA\(([^()]*)\)", body).group(1)
faulty = re.sub(r"\.SE\([^()]*\)", f".SE({enable})", body, count=1)
text = text[:gate.start(2)] + faulty + text[gate.end(2):]
open(target, "w").write(text)
print(f"scan_gate_fault: test enable of {gate.group(1).strip()} moved to {enable.strip()}")
