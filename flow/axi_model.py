#!/usr/bin/env python3
"""Give a written timing model AXI arcs from cfg_clk_out and cfg_clk_out its arc from core_clk."""
import argparse
import collections
import itertools
import re
import sys

CLOCK_OUT = "cfg_clk_out"
CLOCK_IN = "core_clk"
AXI_PIN = re.compile(r"(axi_\w+|irq)(\[\d+\])?")
HEADER = re.compile(r'^(\s*)(\w+)\s*\(([^)]*)\)\s*\{\s*$')

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
parser.add_argument("--figures", required=True, help="AXI figures of the same corner session")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"axi_model: {text}")


class Group:
    def __init__(self, kind, name, first, parent):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.first = first
        self.last = None
        self.parent = parent
        self.children = []


# groups by line, from the brace depth outside quoted text
lines = open(args.model).read().split("\n")
root = Group("file", "", 0, None)
current = root
for number, line in enumerate(lines):
    bare = re.sub(r'"[^"]*"', '""', line)
    opened = bare.count("{")
    closed = bare.count("}")
    match = HEADER.match(line)
    if opened == 1 and closed == 0:
        if not match:
            fail(f"{args.model} line {number + 1}: a group opens on a line that names none")
        group = Group(match.group(2), match.group(3), number, current)
        current.children.append(group)
        current = group
    elif closed == 1 and opened == 0:
        if current is root:
            fail(f"{args.model} line {number + 1}: a brace closes no group")
        current.last = number
        current = current.parent
    elif opened != closed:
        fail(f"{args.model} line {number + 1}: more than one group opens or closes")
if current is not root:
    fail(f"{args.model}: group {current.kind}({current.name}) is not closed")

libraries = [group for group in root.children if group.kind == "library"]
if len(libraries) != 1:
    fail(f"{args.model}: {len(libraries)} library groups")
library = libraries[0]
cells = [group for group in library.children if group.kind == "cell"]
if len(cells) != 1:
    fail(f"{args.model}: {len(cells)} cells")
pins = {}
for group in cells[0].children:
    if group.kind == "pin":
        pins[group.name] = group
    elif group.kind == "bus":
        pins.update((member.name, member) for member in group.children if member.kind == "pin")


def attribute(group, name):
    pattern = re.compile(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;')
    for line in lines[group.first + 1:group.last]:
        match = pattern.match(line)
        if match:
            return match.group(1)
    return None


# figures of the corner session
checks = collections.defaultdict(dict)
outputs = collections.defaultdict(dict)
clock_out = {}
corner = None
for number, line in enumerate(open(args.figures), 1):
    fields = line.split()
    try:
        if fields[0] == "corner":
            corner = fields[1]
        elif fields[0] == "check":
            port, slew, rf = fields[1], float(fields[2]), fields[3]
            checks[port][slew, rf] = float(fields[4]), float(fields[5])
        elif fields[0] == "output":
            port, load, rf = fields[1], float(fields[2]), fields[3]
            outputs[port][load, rf] = tuple(float(value) for value in fields[4:8])
        elif fields[0] == "clock_out":
            slew, load, rf, edge = float(fields[1]), float(fields[2]), fields[3], fields[4]
            clock_out[slew, load, rf, edge] = float(fields[5]), float(fields[6])
        else:
            raise ValueError
    except (IndexError, ValueError):
        fail(f"{args.figures} line {number}: cannot read '{line.strip()}'")
if corner is None or not checks or not outputs or not clock_out:
    fail(f"{args.figures}: the corner, checks, outputs or cfg_clk_out figures are missing")


def axis(keys, position):
    return sorted({key[position] for key in keys})


def complete(table, axes, what):
    for key in itertools.product(*axes):
        if key not in table:
            fail(f"{what}: no figure for {key}")


check_slews = axis(next(iter(checks.values())), 0)
output_loads = axis(next(iter(outputs.values())), 0)
clock_slews = axis(clock_out, 0)
clock_loads = axis(clock_out, 1)
for port, table in checks.items():
    complete(table, [check_slews, ["rise", "fall"]], f"check {port}")
for port, table in outputs.items():
    complete(table, [output_loads, ["rise", "fall"]], f"output {port}")
complete(clock_out, [clock_slews, clock_loads, ["rise", "fall"], ["late", "early"]], CLOCK_OUT)


def row(values):
    return '"' + ",".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values) + '"'


def table(kind, template, rows, indent="        "):
    body = ", \\\n ".join(row(values) for values in rows)
    return [f"{indent}{kind}({template}) {{", f" values({body});", f"{indent}}}"]


def timing(related, timing_type, tables, early=False):
    text = ["      timing() {", f'        related_pin : "{related}";', f"        timing_type : {timing_type};"]
    if early:
        text.append("        sdf_cond : \"1'b1\";")
    for kind, template, rows in tables:
        text += table(kind, template, rows)
    return text + ["      }"]


# the pins that the writer timed against core_clk
axi_pins = {}
for name, pin in pins.items():
    if not AXI_PIN.fullmatch(name):
        continue
    arcs = [group for group in pin.children if group.kind == "timing"]
    for arc in arcs:
        if attribute(arc, "related_pin") != CLOCK_IN:
            fail(f"{name}: an arc from {attribute(arc, 'related_pin')}, expected {CLOCK_IN} only")
    if arcs:
        axi_pins[name] = pin
timed = set(checks) | set(outputs)
if set(axi_pins) != timed:
    fail(f"AXI pins with arcs and with figures differ: {sorted(set(axi_pins) ^ timed)}")
if CLOCK_OUT not in pins or any(group.kind == "timing" for group in pins[CLOCK_OUT].children):
    fail(f"{CLOCK_OUT} is missing or has arcs already")

replacement = {}
for name, pin in axi_pins.items():
    direction = attribute(pin, "direction")
    text = []
    if name in checks:
        if direction != "input":
            fail(f"{name}: checks on an {direction} pin")
        figures = checks[name]
        for position, timing_type in enumerate(["setup_rising", "hold_rising"]):
            text += timing(CLOCK_OUT, timing_type, [
                (f"{rf}_constraint", "axi_check", [[figures[slew, rf][position] for slew in check_slews]])
                for rf in ["rise", "fall"]])
    else:
        if direction != "output":
            fail(f"{name}: delays on an {direction} pin")
        figures = outputs[name]
        for load, rf in figures:
            late, late_slew, early, early_slew = figures[load, rf]
            if late < early:
                fail(f"{name} {rf} at {load} fF: late delay {late} below early {early}")
        for early, position in [(True, 2), (False, 0)]:
            tables = []
            for rf in ["rise", "fall"]:
                tables.append((f"cell_{rf}", "axi_output", [[figures[load, rf][position] for load in output_loads]]))
                tables.append((f"{rf}_transition", "axi_output",
                               [[figures[load, rf][position + 1] for load in output_loads]]))
            text += timing(CLOCK_OUT, "rising_edge", tables, early)
    replacement[name] = text

for slew in clock_slews:
    for load in clock_loads:
        for rf in ["rise", "fall"]:
            if clock_out[slew, load, rf, "late"][0] < clock_out[slew, load, rf, "early"][0]:
                fail(f"{CLOCK_OUT} {rf} at {slew} ps and {load} fF: late below early")
clock_text = []
for edge in ["early", "late"]:
    tables = []
    for rf in ["rise", "fall"]:
        for kind, position in [(f"cell_{rf}", 0), (f"{rf}_transition", 1)]:
            tables.append((kind, "axi_clock_out",
                           [[clock_out[slew, load, rf, edge][position] for load in clock_loads] for slew in clock_slews]))
    clock_text += timing(CLOCK_IN, "rising_edge", tables, edge == "early")

templates = [
    "  lu_table_template(axi_clock_out) {",
    "    variable_1 : input_net_transition;",
    "    variable_2 : total_output_net_capacitance;",
    f"    index_1({row(clock_slews)});",
    f"    index_2({row(clock_loads)});",
    "  }",
    "  lu_table_template(axi_check) {",
    "    variable_1 : constrained_pin_transition;",
    f"    index_1({row(check_slews)});",
    "  }",
    "  lu_table_template(axi_output) {",
    "    variable_1 : total_output_net_capacitance;",
    f"    index_1({row(output_loads)});",
    "  }",
]
last_template = max(group.last for group in library.children if group.kind == "lu_table_template")

# The arcs of each AXI pin are replaced where they stood, and the new templates
# follow the writer's.
dropped = set()
inserted = collections.defaultdict(list)
for name, pin in axi_pins.items():
    arcs = [group for group in pin.children if group.kind == "timing"]
    for arc in arcs:
        dropped.update(range(arc.first, arc.last + 1))
    inserted[arcs[0].first] = replacement[name]
inserted[pins[CLOCK_OUT].last] = clock_text
inserted[last_template + 1] = templates

written = [lines[0], f"/* AXI arcs from {CLOCK_OUT} and its arc from {CLOCK_IN}, {corner} corner: flow/axi_model.py */"]
for number, line in enumerate(lines[1:], 1):
    written += inserted.get(number, [])
    if number not in dropped:
        written.append(line)
with open(args.out, "w") as out:
    out.write("\n".join(written))
print(f"axi_model: {args.out}, {corner}, {len(checks)} inputs and {len(outputs)} outputs timed from {CLOCK_OUT}")
