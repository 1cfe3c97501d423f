#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WORDS = 512
PREFIX = "eco_"


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name in cells or name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|memory)\s*\(", body))
            pins = {}
            parts = re.split(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body)
            for pin, pin_body in zip(parts[1::2], parts[2::2]):
                pin_body = re.split(r"\n\s*(?:timing|internal_power)\s*\(", pin_body)[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            for bus, bus_body in zip(*[iter(re.split(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)[1:])] * 2):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus + "[]"] = (direction.group(1) if direction else None, None)
                sequential = True
            cells[name] = {"sequential": sequential or not pins, "pins": pins}
    return cells


def python_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", " ONES ", text)
    return compile(text.strip(), function, "eval")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_cones: no module in {path}")
    body = module.group(2)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w\\$\[\].]+)\s*;", body, re.M):
        kind, _, high, low, name = match.groups()
        if high is None:
            ports[name] = kind
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
            net = pin.group(2)
            if net is None:
                continue
            if net.startswith("{"):
                bits = [item.strip() for item in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = unescape(bit)
            else:
                pins[pin.group(1)] = unescape(net.strip())
        instances[unescape(name)] = (cell, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"eco_cones: {path} has assign statements, which this script does not read")
    return ports, instances


def pin_direction(cells, cell, pin):
    pins = cells[cell]["pins"]
    if pin in pins:
        return pins[pin][0]
    return pins.get(re.sub(r"\[\d+\]$", "[]", pin), (None, None))[0]


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                sys.exit(f"eco_cones: {path}: cell {cell} of {name} is in no Liberty file given")
            for pin, net in pins.items():
                direction = pin_direction(cells, cell, pin)
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    sys.exit(f"eco_cones: {path}: pin {pin} of {cell} has no direction")

    def is_sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def boundary_key(self, net):
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_sequential(name):
            return ("cell", register_key(name), pin)
        return None

    def simulate(self, values):
        signatures = {}
        functions = {}
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in signatures:
                    stack.pop()
                    continue
                key = self.boundary_key(current)
                if key is not None:
                    signatures[current] = values.setdefault(key, random.getrandbits(WORDS))
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                inputs = [net_name for item, net_name in pins.items()
                          if pin_direction(self.cells, cell, item) == "input"]
                pending = [item for item in inputs if item not in signatures]
                if state.get(current) == "open" and pending:
                    sys.exit(f"eco_cones: {self.path}: combinational loop through {name}")
                if pending:
                    state[current] = "open"
                    stack.extend(pending)
                    continue
                function = self.cells[cell]["pins"][pin][1]
                if function is None:
                    sys.exit(f"eco_cones: {self.path}: output {pin} of {cell} has no function")
                if function not in functions:
                    functions[function] = python_function(function)
                scope = {item: signatures[net_name] for item, net_name in pins.items() if net_name in signatures}
                scope["ONES"] = (1 << WORDS) - 1
                signatures[current] = eval(functions[function], {}, scope) & ((1 << WORDS) - 1)
                stack.pop()

        for net in list(self.driver) + list(self.loads) + [net for net in self.ports if self.ports[net] == "output"]:
            visit(net)
        return signatures

    def sinks(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_sequential(name):
                continue
            for pin, net in pins.items():
                if pin_direction(self.cells, cell, pin) == "input":
                    found[("cell", register_key(name), pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[("port", port)] = port
        return found

    def cone(self, net, gates):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.boundary_key(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.add(name)
            cell, pins = self.instances[name]
            for pin, net_name in pins.items():
                if pin_direction(self.cells, cell, pin) == "input":
                    stack.append(net_name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the layout session")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    wanted = set()
    for path in (args.old, args.new):
        wanted.update(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M))
    cells = read_liberty(args.liberty, wanted)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)

    values = {}
    old_signatures = old.simulate(values)
    new_signatures = new.simulate(values)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    old_registers = {register_key(name): name for name in old.instances if old.is_sequential(name)}
    new_registers = {register_key(name): name for name in new.instances if new.is_sequential(name)}
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    for key in sorted(set(old_registers) & set(new_registers)):
        old_pins = set(old.instances[old_registers[key]][1])
        new_pins = set(new.instances[new_registers[key]][1])
        if old_pins != new_pins:
            sys.exit(f"eco_cones: register {key} changed its pins, which this script does not patch")
    if removed:
        sys.exit(f"eco_cones: the new netlist lacks {len(removed)} registers, for example {removed[0]}")

    # clock pins keep their nets; a new register takes that of an old one on its clock
    clock_pins = {}
    for name in new.instances:
        if not new.is_sequential(name):
            continue
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in ("CLK", "clk"):
                clock_pins.setdefault(net, []).append(name)

    changed = []
    for key, net in sorted(new_sinks.items()):
        if key[0] == "cell" and key[1] in added:
            continue
        if key[0] == "cell" and key[2] in ("CLK", "clk"):
            old_net = old_sinks.get(key)
            if old_net is None or old_signatures[old_net] != new_signatures[net]:
                sys.exit(f"eco_cones: the clock of {key[1]} changed, which this script does not patch")
            continue
        if key not in old_sinks:
            sys.exit(f"eco_cones: {key} is new but its register is not, which this script does not patch")
        if old_signatures[old_sinks[key]] != new_signatures[net]:
            changed.append((key, net))
    if any(key[0] == "port" for key, _ in changed):
        sys.exit("eco_cones: an output port changed, which this script does not patch")

    gates = set()
    targets = []
    for key, net in changed:
        new.cone(net, gates)
        targets.append((key, net))
    for key in added:
        name = new_registers[key]
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if pin_direction(cells, cell, pin) == "input" and pin not in ("CLK", "clk"):
                new.cone(net, gates)

    # Buffers of the new synthesis only spread a net over its loads there. In the
    # layout the cones hang on existing nets, so they are left out and their
    # loads take the buffer's input.
    def is_buffer(name):
        cell, pins = new.instances[name]
        outputs = [pin for pin in pins if pin_direction(cells, cell, pin) == "output"]
        inputs = [pin for pin in pins if pin_direction(cells, cell, pin) == "input"]
        return len(inputs) == 1 and len(outputs) == 1 and \
            cells[cell]["pins"][outputs[0]][1].strip("() ") == inputs[0]

    buffers = {name for name in gates if is_buffer(name)}
    gates -= buffers
    through = {}
    for name in buffers:
        cell, pins = new.instances[name]
        source = [net for pin, net in pins.items() if pin_direction(cells, cell, pin) == "input"][0]
        output = [net for pin, net in pins.items() if pin_direction(cells, cell, pin) == "output"][0]
        through[output] = source

    def unbuffered(net):
        while net in through:
            net = through[net]
        return net

    lines = ["# written by scripts/eco_cones.py from", f"#   {args.old}", f"#   {args.new}"]
    lines.append(f"# {len(changed)} changed pins of {len(set(key[1] for key, _ in changed))} registers, "
                 f"{len(added)} new registers, {len(gates)} gates in their cones, {len(buffers)} buffers left out")

    # nets of the new netlist as the layout session names them
    def layout_net(net):
        key = new.boundary_key(net)
        if key is None:
            return ("new", PREFIX + net)
        if key[0] == "port":
            return ("port", net)
        if key[0] == "cell":
            if key[1] in added:
                return ("new", PREFIX + net)
            return ("pin", old_registers[key[1]], key[2])
        sys.exit(f"eco_cones: net {net} of the new netlist is undriven")

    nets = set()

    def net_expression(net):
        kind = layout_net(unbuffered(net))
        if kind[0] == "new":
            nets.add(kind[1])
            return f"[eco_net {tcl_word(kind[1])}]"
        if kind[0] == "port":
            return f"[eco_port_net {tcl_word(kind[1])}]"
        return f"[eco_pin_net {tcl_word(kind[1])} {kind[2]}]"

    body = []
    for name in sorted(gates):
        cell, pins = new.instances[name]
        body.append(f"eco_cell {cell} {tcl_word(PREFIX + name)}")
        for pin, net in sorted(pins.items()):
            body.append(f"eco_connect {tcl_word(PREFIX + name)} {pin} {net_expression(net)}")
    for key in added:
        name = new_registers[key]
        cell, pins = new.instances[name]
        body.append(f"eco_cell {cell} {tcl_word(name)}")
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "clk"):
                siblings = [item for item in clock_pins[net] if register_key(item) in old_registers]
                if not siblings:
                    sys.exit(f"eco_cones: no old register shares the clock of {name}")
                body.append(f"eco_connect {tcl_word(name)} {pin} "
                            f"[eco_pin_net {tcl_word(old_registers[register_key(sorted(siblings)[0])])} {pin}]")
            else:
                body.append(f"eco_connect {tcl_word(name)} {pin} {net_expression(net)}")
    for key, net in targets:
        body.append(f"eco_reconnect {tcl_word(old_registers[key[1]])} {key[2]} {net_expression(net)}")

    lines.extend(body)
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    print(f"eco_cones: {len(changed)} changed pins: " + ", ".join(f"{key[1]}/{key[2]}" for key, _ in changed))
    print(f"eco_cones: {len(added)} new registers: " + ", ".join(added))
    print(f"eco_cones: {len(gates)} gates and {len(nets)} nets to copy, {len(buffers)} buffers left out")


if __name__ == "__main__":
    main()
