#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from spare_report import (DefError, read_components, read_connections, read_def,  # noqa: E402
                          read_lef_pins, spare_use)

TAG = "spare-constants"


def fail(message):
    print(f"{TAG}: FAIL ({message})")
    sys.exit(1)


def clock_nets(path):
    nets = set()
    name = None
    inside = False
    for line in open(path, errors="replace"):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
        if "+ USE CLOCK" in line:
            nets.add(name)
    return nets


def nearest_inputs(count, center, components, pins, lef_pins, passed_over):
    """The first input pin of each of the count functional cells nearest center, as
    (instance, pin, net). Clock pins, the nets of passed_over and nets that a spare
    reaches are left alone."""
    spare_nets = {net for (instance, _), net in pins.items() if net and instance.startswith("spare_")}
    found = []
    for name, comp in components.items():
        if name.startswith("spare_") or comp.x is None or comp.master not in lef_pins:
            continue
        inputs = [(pin, pins.get((name, pin))) for pin, direction in sorted(lef_pins[comp.master].items())
                  if direction == "INPUT" and pin != "CLK"]
        inputs = [(pin, net) for pin, net in inputs if net and net not in spare_nets and net not in passed_over]
        if inputs:
            distance = abs(comp.x - center[0]) + abs(comp.y - center[1])
            found.append((distance, name, *inputs[0]))
    found.sort()
    if len(found) < count:
        fail(f"{count} functional input pins wanted, {len(found)} found")
    return [item[1:] for item in found[:count]]


def rewrite(path, moves, added):
    """The DEF text with each (instance, pin) of moves taken off its net and put on
    the net named, and the nets of added, {net: [(instance, pin)]}, appended."""
    leaving, joining = {}, {}
    for (instance, pin), (old, new) in moves.items():
        leaving.setdefault(old, []).append((instance, pin))
        if new not in added:
            joining.setdefault(new, []).append((instance, pin))
    out = []
    statement = []
    section = None
    for line in open(path, errors="replace"):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("NETS "):
                section = "NETS"
                line = f"NETS {int(stripped.split()[1]) + len(added)} ;\n"
            out.append(line)
            continue
        if not statement and stripped.startswith("END NETS"):
            for net, terms in added.items():
                out.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in terms)
                           + " + USE SIGNAL ;\n")
            out.append(line)
            section = None
            continue
        statement.append(line)
        if not stripped.endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        name = text.split(None, 2)[1]
        for instance, pin in leaving.pop(name, []):
            term = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
            text, count = term.subn("", text, count=1)
            if not count:
                fail(f"no pin {instance} {pin} on {name}")
        terms = joining.pop(name, [])
        if terms:
            head = re.match(r"\s*-\s+\S+\s", text).end()
            text = text[:head] + " ".join(f"( {instance} {pin} )" for instance, pin in terms) + " " + text[head:]
        out.append(text)
    if leaving or joining:
        fail(f"nets not found: {', '.join(sorted(set(leaving) | set(joining)))}")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(
        description="write a copy of a DEF in which functional input pins take constants from one spare group")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="cell LEFs (pins and directions)")
    parser.add_argument("--group", required=True, help="gNN")
    parser.add_argument("--tie", choices=("lo", "hi"), default="lo", help="the tie net that a functional pin joins")
    parser.add_argument("--outputs", action="store_true",
                        help="also drive a functional input pin from the output of every other free cell of the group")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    match = re.fullmatch(r"g?(\d\d)", arguments.group)
    if not match:
        fail(f"group '{arguments.group}' is not gNN")
    group = int(match.group(1))
    label = f"g{group:02d}"
    try:
        design = read_def(arguments.def_file)
        components = read_components(arguments.def_file)
        pins = read_connections(arguments.def_file)[0]
        lef_pins = read_lef_pins(arguments.lef)
        use = spare_use(design.spares, pins, lef_pins)
    except DefError as error:
        fail(f"unparsable input: {error}")

    members = [spare for spare in design.spares if spare.group == group]
    ties = [spare.comp.name for spare in members if spare.role == f"tie{arguments.tie}"]
    tie_net = pins.get((ties[0], "H" if arguments.tie == "hi" else "L")) if ties else None
    if not tie_net:
        fail(f"no tie{arguments.tie} cell of {label} on a net in {arguments.def_file}")
    sources = []
    if arguments.outputs:
        for spare in members:
            name = spare.comp.name
            if spare.role.startswith("tie") or not use[name][0]:
                continue
            outputs = [pin for pin, direction in sorted(lef_pins[spare.comp.master].items()) if direction == "OUTPUT"]
            sources.append((name, outputs[0]))

    xs = [spare.comp.x for spare in members]
    ys = [spare.comp.y for spare in members]
    center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    targets = nearest_inputs(1 + len(sources), center, components, pins, lef_pins, clock_nets(arguments.def_file))

    # the tie net takes the nearest pin, and each output a pin on a net of its own
    moves, added = {}, {}
    instance, pin, net = targets[0]
    moves[instance, pin] = (net, tie_net)
    print(f"{TAG}: {instance} {pin} from {net} to {tie_net}")
    for number, ((source, output), (instance, pin, net)) in enumerate(zip(sources, targets[1:]), 1):
        new = f"{label}_constant_{number}"
        moves[instance, pin] = (net, new)
        added[new] = [(source, output), (instance, pin)]
        print(f"{TAG}: {instance} {pin} from {net} to {new}, driven by {source} {output}")

    text = rewrite(arguments.def_file, moves, added)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{TAG}: {label}: 1 functional input pin on {tie_net}, {len(sources)} driven by the group's other free "
          f"cells, written to {arguments.out}")


if __name__ == "__main__":
    main()
