#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

from spare_report import Connections, DefError, spare_free

CHAINS = 16
PSEUDO_RANDOM_BITS = 64


def fail(text):
    print(f"check-scan: FAIL, {text}")
    sys.exit(1)


def cell_pins():
    """Output and input pins of every kit cell, from the kit's own models."""
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    outputs, inputs = {}, {}
    for model in source.glob("asap7sc7p5t_*_RVT_*.v"):
        text = model.read_text()
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
            name = body.split("(")[0].strip()
            pins = {}
            for direction in ("output", "input"):
                pins[direction] = set()
                for declared in re.findall(rf"\b{direction}\s+([^;]+);", body):
                    pins[direction].update(item.strip() for item in declared.split(","))
            base = name[: -len("_R")]
            for flavour in ("R", "L", "SL"):
                outputs[f"{base}_{flavour}"] = pins["output"]
                inputs[f"{base}_{flavour}"] = pins["input"]
    if not outputs:
        fail(f"no cell models in {source}")
    return outputs, inputs


def read_netlist(path, outputs):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    cells = {}
    loads = defaultdict(list)
    ports = set()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.split()[:1] in (["input"], ["output"]):
            ports.add(statement.split()[-1])
            continue
        if not statement or statement.split()[0] in ("wire", "endmodule"):
            continue
        match = instance.match(statement)
        if not match:
            fail(f"unread netlist statement: {statement[:80]}")
        master, name, pins = match.groups()
        name = name.strip()
        if master == "assign":
            fail("the netlist has assign statements, which this trace does not follow")
        connections = {pin: net.strip() for pin, net in connection.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net and not (master in outputs and pin in outputs[master]):
                loads[net].append((name, pin))
    return cells, loads, ports


def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def free_spares(cells, ports, outputs, inputs):
    """Names of the spare cells that spare_free counts as free."""
    pins, directions = {}, {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            pins[name, pin] = net or None
            # a bus port's bits are nets of its name and an index
            if net and re.sub(r"\[\d+\]$", "", net) in ports:
                pins["PIN", net] = net
        if is_spare(name):
            if master not in inputs:
                fail(f"no model of {master}, the master of {name}")
            directions[name] = {**{pin: "OUTPUT" for pin in outputs[master]}, **{pin: "INPUT" for pin in inputs[master]}}
    connections = Connections(pins, directions)
    try:
        return {name for name in directions if spare_free(name, connections)}
    except DefError as error:
        fail(str(error))


def is_buffer(master):
    return re.match(r"(BUF|HB)\w*_ASAP7", master) is not None


def is_inverter(master):
    return re.match(r"(CK)?INV\w*_ASAP7", master) is not None


def trace(cells, loads, chain):
    """Flops of one chain from its scan input to its scan output, with inversions."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        frontier = [(net, 0)]
        successors = []
        ends = []
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{chain}]":
                ends.append(inverted)
            for name, pin in loads.get(current, []):
                master, connections = cells[name]
                if pin == "SI" and master.startswith("SDF"):
                    successors.append((name, inverted))
                elif is_buffer(master) or is_inverter(master):
                    step = 1 if is_inverter(master) else 0
                    frontier.append((connections["Y"], inverted + step))
                elif flops and master.startswith("AND2") and pin == "A":
                    # the scan output gate, opened by scan_en in shift
                    frontier.append((connections["Y"], inverted))
        if len(successors) + len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            fail(f"chain {chain} forks or stops after {where}: {len(successors)} scan inputs, {len(ends)} scan outputs")
        if ends:
            return flops, (inversions + ends[0]) % 2
        name, inverted = successors[0]
        flops.append(name)
        master, connections = cells[name]
        if "QN" in connections:
            inversions += inverted + 1
            net = connections["QN"]
        else:
            inversions += inverted
            net = connections["Q"]
        if len(flops) > 100000:
            fail(f"chain {chain} loops")


def gate_test_enables(cells, outputs):
    """Clock gates, and those whose test enable is not scan_en through buffers and inverter pairs."""
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin in outputs.get(master, ()):
            if pin in connections:
                drivers[connections[pin]] = name
    gates = [name for name, (master, _) in cells.items() if master.startswith("ICG")]
    wrong = []
    for name in sorted(gates):
        net = cells[name][1].get("SE")
        inverted = 0
        while net in drivers and (is_buffer(cells[drivers[net]][0]) or is_inverter(cells[drivers[net]][0])):
            inverted += is_inverter(cells[drivers[net]][0])
            net = cells[drivers[net]][1].get("A")
        if net != "scan_en" or inverted % 2:
            wrong.append((name, net if net != "scan_en" else "scan_en inverted"))
    return len(gates), wrong


def pattern(chain, longest):
    walking = [1] + [0] * longest
    alternating = [(index + chain) % 2 for index in range(longest + 1)]
    generator = random.Random(chain)
    spread = [generator.randint(0, 1) for _ in range(PSEUDO_RANDOM_BITS)]
    return walking + alternating + spread


def prepare(arguments):
    outputs, inputs = cell_pins()
    cells, loads, ports = read_netlist(arguments.netlist, outputs)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = [trace(cells, loads, chain) for chain in range(CHAINS)]
    # every flop behind a clock gate shifts only if scan_en opens that gate
    gates, wrong = gate_test_enables(cells, outputs)
    if wrong:
        fail(f"{len(wrong)} of {gates} clock gates take their test enable from another net than scan_en, "
             f"{wrong[0][0]} from {wrong[0][1]}")
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    # Free spare flops have D and CLK tied and stay off the chains. A spare flop in
    # use is a functional flop on no chain, which scan coverage loses.
    free = free_spares(cells, ports, outputs, inputs)
    spare_flops = sorted(name for name, (master, _) in cells.items() if name in free and master.startswith("DFF"))
    used_flops = sorted(name for name, (master, _) in cells.items()
                        if is_spare(name) and name not in free and master.startswith("DFF"))
    made_scan = sorted(name for name, (master, _) in cells.items() if is_spare(name) and master.startswith("SDF"))
    if made_scan:
        fail(f"{len(made_scan)} spare flops were made scan flops, {made_scan[0]} among them")
    chained = sum(len(flops) for flops, _ in chains)
    longest = max(len(flops) for flops, _ in chains)
    stimuli = [pattern(chain, longest) for chain in range(CHAINS)]
    cycles = len(stimuli[0]) + longest + 1

    with open(out / "chains.txt", "w") as table:
        table.write(f"netlist {arguments.netlist}\n")
        table.write(f"scan_flops {scan_flops} chained {chained} cycles {cycles}\n")
        if spare_flops:
            table.write(f"spare_flops {len(spare_flops)} plain, on no chain, first {spare_flops[0]}\n")
        for name in used_flops:
            table.write(f"functional_off_chain {name} spare flop in use\n")
        for chain, (flops, parity) in enumerate(chains):
            table.write(f"chain {chain} length {len(flops)} inverting {parity} first {flops[0]} last {flops[-1]}\n")
    with open(out / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            bits = [stimuli[chain][cycle] if cycle < len(stimuli[chain]) else 0 for chain in range(CHAINS)]
            stimulus.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    (out / "cycles.txt").write_text(f"{cycles}\n")
    if chained != scan_flops:
        print(f"scan chains: {scan_flops - chained} scan flops are on no chain")
    if spare_flops:
        print(f"scan chains: {len(spare_flops)} spare flops are plain flops on no chain")
    if used_flops:
        print(f"scan chains: {len(used_flops)} spare flops in use are functional flops on no chain, "
              f"{', '.join(used_flops)}")
    print(f"scan chains: {gates} clock gates, each opened by scan_en")
    print(f"scan chains: {CHAINS} traced, {chained} flops, longest {longest}, {cycles} shift cycles")


def compare(arguments):
    out = Path(arguments.out)
    table = (out / "chains.txt").read_text().splitlines()
    chains = {}
    spare_flops = 0
    off_chain = []
    for line in table:
        words = line.split()
        if words[0] == "chain":
            chains[int(words[1])] = (int(words[3]), int(words[5]))
        elif words[0] == "spare_flops":
            spare_flops = int(words[1])
        elif words[0] == "functional_off_chain":
            off_chain.append(words[1])
    if len(chains) != CHAINS:
        fail(f"chains.txt lists {len(chains)} chains")
    stimulus = [line.strip() for line in (out / "stimulus.txt").read_text().splitlines()]
    observed_file = out / "observed.txt"
    if not observed_file.is_file():
        fail("the simulation wrote no observed.txt")
    observed = [line.strip() for line in observed_file.read_text().splitlines()]
    if len(observed) != len(stimulus):
        fail(f"{len(observed)} cycles observed, {len(stimulus)} driven")

    failures = []
    for chain, (length, inverting) in sorted(chains.items()):
        column = CHAINS - 1 - chain
        wrong = []
        for cycle in range(length - 1, len(observed)):
            expected = int(stimulus[cycle - length + 1][column]) ^ inverting
            seen = observed[cycle][column]
            if seen != str(expected):
                wrong.append((cycle, seen, expected))
        if wrong:
            cycle, seen, expected = wrong[0]
            failures.append(f"chain {chain} (length {length}): {len(wrong)} wrong bits, first at cycle {cycle}: {seen}, expected {expected}")
        compared = len(observed) - length + 1
        print(f"chain {chain:2d} length {length:4d} inverting {inverting} compared {compared} wrong {len(wrong)}")
    for line in failures:
        print(f"check-scan: {line}")
    longest = max(length for length, _ in chains.values())
    print("not checked: capture, the timing of shift (sign-off times the shift mode), and lockup between clock trees")
    if failures:
        print(f"check-scan: FAIL ({len(failures)} of {CHAINS} chains wrong)")
        sys.exit(1)
    spare_note = f"; {spare_flops} spare flops plain, on no chain" if spare_flops else ""
    if off_chain:
        chained = sum(length for length, _ in chains.values())
        share = 100.0 * chained / (chained + len(off_chain))
        spare_note += (f"; {len(off_chain)} functional flops on no chain (spare flops in use), so {chained} of "
                       f"{chained + len(off_chain)} flops are on a chain ({share:.2f}%): {', '.join(off_chain)}")
    print(f"check-scan: PASS ({CHAINS} chains, longest {longest} flops, {len(observed)} shift cycles compared{spare_note})")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_command = commands.add_parser("prepare")
prepare_command.add_argument("netlist")
prepare_command.add_argument("out")
prepare_command.set_defaults(run=prepare)
compare_command = commands.add_parser("compare")
compare_command.add_argument("out")
compare_command.set_defaults(run=compare)
arguments = parser.parse_args()
arguments.run(arguments)
