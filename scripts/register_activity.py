#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FALLING = re.compile(r"^DFFL")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
CELL_TYPE = re.compile(r"\$_([A-Z]+)_[A-Z0-9]*_?$")
BIT = re.compile(r"\[(\d+)\]$")
INDEX = re.compile(r"\[\d+\]")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

CLASSES = ("synthesis gate", "RTL gate", "none (mux)", "none")


def fail(message):
    sys.exit(f"register_activity: {message}")


# netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = set()
        self.cells = []
        self.aliases = {}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped, line)
        elif name is not None:
            yield ("name", name, line)
        elif number is not None:
            yield ("number", number, line)
        else:
            yield ("mark", mark, line)


class Reader:
    def __init__(self, tokens, path):
        self.tokens = list(tokens)
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "", self.tokens[-1][2] if self.tokens else 1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            self.stop(f"expected {value or 'more text'}, found '{token[1]}'")
        self.position += 1
        return token

    def stop(self, message):
        fail(f"{self.path}:{self.peek()[2]}: {message}")

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return


def parse_expression(reader):
    kind, value, _ = reader.peek()
    if value == "{":
        reader.take()
        bits = []
        while reader.peek()[1] != "}":
            part = parse_expression(reader)
            bits.extend(part if isinstance(part, list) else [part])
            if reader.peek()[1] == ",":
                reader.take()
        reader.take("}")
        return bits
    if kind == "number":
        reader.take()
        return value
    if kind == "name":
        reader.take()
        if reader.peek()[1] == "[":
            reader.take()
            first = reader.take()[1]
            if reader.peek()[1] == ":":
                reader.take()
                last = reader.take()[1]
                reader.take("]")
                return f"{value}[{first}:{last}]"
            reader.take("]")
            return f"{value}[{first}]"
        return value
    if value == ")":
        return None
    reader.stop(f"cannot read the connection at '{value}'")


def parse_module_body(reader, netlist):
    while True:
        kind, value, _ = reader.peek()
        if value == "endmodule":
            reader.take()
            return
        if kind == "end":
            reader.stop("the module has no endmodule")
        if value in KEYWORDS:
            direction = reader.take()[1]
            width = 1
            if reader.peek()[1] == "[":
                reader.take()
                msb = int(reader.take()[1])
                reader.take(":")
                lsb = int(reader.take()[1])
                reader.take("]")
                width = abs(msb - lsb) + 1
            while True:
                name = reader.take()[1]
                if width > 1:
                    netlist.vectors.add(name)
                if direction in ("input", "output", "inout"):
                    netlist.ports[name] = (direction, width)
                if reader.peek()[1] == ",":
                    reader.take()
                    continue
                reader.take(";")
                break
            continue
        if value == "assign":
            reader.take()
            left = parse_expression(reader)
            reader.take("=")
            right = parse_expression(reader)
            reader.take(";")
            if isinstance(left, str) and isinstance(right, str):
                netlist.aliases[left] = right
            continue
        if kind != "name":
            reader.stop(f"unexpected '{value}'")
        cell_type = reader.take()[1]
        if reader.peek()[1] == "#":
            reader.take()
            reader.skip_balanced("(", ")")
        instance = reader.take()[1]
        reader.take("(")
        pins = {}
        while reader.peek()[1] != ")":
            if reader.peek()[1] != ".":
                reader.stop(f"{instance} connects by position, which is not read")
            reader.take(".")
            pin = reader.take()[1]
            reader.take("(")
            pins[pin] = parse_expression(reader)
            reader.take(")")
            if reader.peek()[1] == ",":
                reader.take()
        reader.take(")")
        reader.take(";")
        netlist.cells.append((cell_type, instance, pins))


def read_netlist(path, top=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    reader = Reader(tokens_of(text), path)
    modules = {}
    while reader.peek()[0] != "end":
        if reader.peek()[1] != "module":
            reader.stop(f"text outside a module at '{reader.peek()[1]}'")
        reader.take()
        name = reader.take()[1]
        if reader.peek()[1] == "#":
            reader.take()
            reader.skip_balanced("(", ")")
        if reader.peek()[1] == "(":
            reader.skip_balanced("(", ")")
        reader.take(";")
        netlist = Netlist()
        parse_module_body(reader, netlist)
        modules[name] = netlist
    if not modules:
        fail(f"{path}: no module")

    if top is None:
        used = {cell[0] for netlist in modules.values() for cell in netlist.cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"{path}: name the top module (--top), candidates: {' '.join(tops)}")
        top = tops[0]
    if top not in modules:
        fail(f"{path}: no module {top}")
    for cell_type, instance, _ in modules[top].cells:
        if cell_type in modules:
            fail(f"{path}: {instance} is a module of the netlist ({cell_type}); only flat netlists are read")
    modules[top].path = path
    return modules[top]


# registers, gates and clocks

def group_of(instance):
    source = re.sub(r"\$_[A-Z0-9_]+$", "", instance)
    source = BIT.sub("", source)
    return INDEX.sub("[*]", source)


# Synthesis names a register cell after the kind that its front end inferred
# ($_SDFFE_PP0P_), and a kind that ends in E had an enable.
def has_enable(instance):
    match = CELL_TYPE.search(instance)
    return bool(match) and match.group(1).endswith("E")


class Design:
    def __init__(self, netlist, labels):
        self.registers = []
        self.gates = {}
        self.vectors = netlist.vectors
        self.path = netlist.path
        drivers = {}
        for cell_type, instance, pins in netlist.cells:
            for pin in OUTPUT_PINS:
                net = pins.get(pin)
                if isinstance(net, str):
                    drivers[net] = (cell_type, instance, pins)
        for left, right in netlist.aliases.items():
            drivers.setdefault(left, ("assign", left, {"A": right}))

        self.roots = {}
        for cell_type, instance, pins in netlist.cells:
            if GATE.match(cell_type):
                self.gates[instance] = {
                    "enable": pins.get("ENA"),
                    "test": pins.get("SE"),
                    # the gates that synthesis adds are named clockgate$N
                    "rtl": not instance.startswith("clockgate$"),
                }
        for cell_type, instance, pins in netlist.cells:
            if not REGISTER.match(cell_type) or "CLK" not in pins:
                continue
            output = pins.get("QN") if "QN" in pins else pins.get("Q")
            if not isinstance(output, str) or output[0].isdigit():
                fail(f"register {instance} has no output net")
            root, rising, chain = self.trace(pins["CLK"], drivers)
            if not is_net(root):
                fail(f"register {instance} has no clock net")
            if FALLING.match(cell_type):
                rising = not rising
            if root not in self.roots:
                self.roots[root] = self.label(root, drivers, netlist, labels)
            self.registers.append({
                "instance": instance,
                "group": group_of(instance),
                "net": output,
                "domain": (root, rising),
                "chain": tuple(chain),
                "mux": has_enable(instance) and not chain,
            })
        if not self.registers:
            fail("the netlist has no registers")

    def trace(self, net, drivers):
        rising = True
        chain = []
        seen = set()
        while isinstance(net, str) and net in drivers and net not in seen:
            seen.add(net)
            cell_type, instance, pins = drivers[net]
            if GATE.match(cell_type) and pins.get("GCLK") == net:
                chain.append(instance)
                net = pins.get("CLK")
            elif cell_type == "assign" or BUFFER.match(cell_type):
                net = pins.get("A")
            elif INVERTER.match(cell_type):
                rising = not rising
                net = pins.get("A")
            else:
                break
        return net, rising, chain

    @staticmethod
    def label(root, drivers, netlist, labels):
        driver = drivers.get(root)
        for name in (root, driver[1] if driver else None):
            if name in labels:
                return labels[name]
        if root in netlist.ports or not driver:
            return root
        return driver[1]

    def domain_name(self, domain):
        root, rising = domain
        return self.roots[root] + ("" if rising else " (falling)")

    def class_of(self, register):
        if register["chain"]:
            rtl = all(self.gates[gate]["rtl"] for gate in register["chain"])
            return "RTL gate" if rtl else "synthesis gate"
        return "none (mux)" if register["mux"] else "none"

    def dump_names(self):
        names = set()
        for net in self.nets():
            base = BIT.sub("", net)
            if base != net and base in self.vectors:
                net = base
            names.add(net if SIMPLE.match(net) else f"\\{net} ")
        return names

    def nets(self):
        wanted = {register["net"] for register in self.registers}
        wanted.update(root for root in self.roots)
        for gate in self.gates.values():
            wanted.update(net for net in (gate["enable"], gate["test"]) if is_net(net))
        return wanted


def is_net(net):
    return isinstance(net, str) and not net[0].isdigit()


# waves

class Waves:
    def __init__(self, path, scope):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.tick_ns = None
        self.variables = defaultdict(list)
        self.read_header(scope)

    def read_header(self, scope):
        text = []
        for line in self.handle:
            text.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{self.path}: no $enddefinitions, not a VCD")
        try:
            self.read_definitions(" ".join(text).split())
        except (ValueError, IndexError):
            fail(f"{self.path}: cannot read the definitions")
        if self.tick_ns is None:
            fail(f"{self.path}: no $timescale")
        if not self.variables:
            fail(f"{self.path}: no variables")
        if scope is None:
            scope = max(self.variables, key=lambda name: len(self.variables[name]))
        if scope not in self.variables:
            fail(f"{self.path}: no scope {scope}")
        self.scope = scope

    def read_definitions(self, words):
        stack = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == "$timescale":
                end = words.index("$end", position)
                match = re.fullmatch(r"(\d+)([munpf]?s)", "".join(words[position + 1:end]))
                if not match:
                    fail(f"{self.path}: cannot read the timescale")
                self.tick_ns = int(match.group(1)) * SCALE[match.group(2)]
                position = end
            elif word == "$scope":
                stack.append(words[position + 2])
                position += 3
            elif word == "$upscope":
                stack.pop()
            elif word == "$var":
                end = words.index("$end", position)
                fields = words[position + 1:end]
                if len(fields) < 4 or not fields[1].isdigit():
                    fail(f"{self.path}: cannot read the variable '{' '.join(fields)}'")
                width, code, name = int(fields[1]), fields[2], fields[3].lstrip("\\")
                self.variables[".".join(stack)].append((name, width, code, "".join(fields[4:])))
                position = end
            position += 1

    def codes(self, nets):
        bits = {}
        for name, width, code, bounds in self.variables[self.scope]:
            match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", bounds)
            if width == 1 and not match:
                bits[name] = (code, None)
            elif width == 1:
                bits[f"{name}[{match.group(1)}]"] = (code, None)
                bits.setdefault(name, (code, None))
            elif match and match.group(2) is not None:
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = 1 if lsb <= msb else -1
                for offset, index in enumerate(range(lsb, msb + step, step)):
                    bits[f"{name}[{index}]"] = (code, offset)
        missing = sorted(net for net in nets if net not in bits)
        return bits, missing

    def changes(self):
        pending = {}
        time = None
        for line in self.handle:
            first = line[:1]
            if first in "01xzXZ":
                pending[line[1:].strip()] = first.lower()
            elif first == "#":
                if time is not None:
                    yield time, pending
                    pending = {}
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"{self.path}: cannot read the time '{line.strip()}'")
            elif first in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    fail(f"{self.path}: cannot read '{line.strip()}'")
                pending[parts[1]] = parts[0].lower()
            elif first in "rR":
                continue
            elif first == "$" or not line.strip():
                continue
            else:
                fail(f"{self.path}: cannot read '{line.strip()[:60]}'")
        if time is None:
            fail(f"{self.path}: no value changes")
        yield time, pending


# counting

def bit_value(value, offset):
    if offset < len(value):
        return value[-1 - offset]
    return value[0] if value[0] in "xz" else "0"


def count(design, waves, start_ns, stop_ns):
    wanted = design.nets()
    bits, missing = waves.codes(wanted)
    register_nets = {register["net"] for register in design.registers}
    lost = [net for net in missing if net in register_nets]
    if lost:
        names = [register["instance"] for register in design.registers if register["net"] in lost]
        fail(f"{waves.path} (scope {waves.scope}) lacks {len(names)} of the registers of the netlist, "
             f"such as {names[0]} on net {lost[0]}")
    if missing:
        fail(f"{waves.path} lacks the clock or enable nets {' '.join(sorted(missing)[:5])}")

    # one slot a net; a simulator may dump several nets under one code
    slots = {net: index for index, net in enumerate(sorted(wanted))}
    scalars = defaultdict(list)
    vectors = defaultdict(list)
    for net, slot in slots.items():
        code, offset = bits[net]
        if offset is None:
            scalars[code].append(slot)
        else:
            vectors[code].append((slot, offset))
    value = ["x"] * len(slots)

    domains = sorted({register["domain"] for register in design.registers})
    domain_index = {domain: index for index, domain in enumerate(domains)}
    clocks = []
    for index, (root, rising) in enumerate(domains):
        code, offset = bits[root]
        clocks.append((code, offset, slots[root], index, ("0", "1") if rising else ("1", "0")))

    def slot_or_constant(net):
        if is_net(net):
            return slots[net]
        return "1" if isinstance(net, str) and re.fullmatch(r"1'[bh]1", net) else "0"

    chains = sorted({(register["chain"], register["domain"]) for register in design.registers
                     if register["chain"]})
    chain_index = {chain: index for index, chain in enumerate(chains)}
    chains_of_domain = defaultdict(list)
    for (chain, domain), index in chain_index.items():
        terms = [(slot_or_constant(design.gates[gate]["enable"]), slot_or_constant(design.gates[gate]["test"]))
                 for gate in chain]
        chains_of_domain[domain_index[domain]].append((index, terms))

    groups = sorted({register["group"] for register in design.registers})
    group_index = {group: index for index, group in enumerate(groups)}
    owner = {}
    for number, register in enumerate(design.registers):
        owner[slots[register["net"]]] = (number, domain_index[register["domain"]],
                                         group_index[register["group"]])

    edges = [0] * len(domains)
    chain_on = [0] * len(chains)
    changes = [0] * len(design.registers)
    any_changes = defaultdict(int)
    unknown = [0] * len(design.registers)
    unknown_since = [0] * len(design.registers)
    stray = 0
    start = round(start_ns / waves.tick_ns)
    stop = None if stop_ns is None else round(stop_ns / waves.tick_ns)
    end = 0

    def level(term):
        return value[term] if isinstance(term, int) else term

    for time, pending in waves.changes():
        end = time
        inside = time >= start and (stop is None or time < stop)

        # edges, with the enables as they stood before them
        rose = set()
        for code, offset, slot, index, edge in clocks:
            new = pending.get(code)
            if new is not None:
                new = new if offset is None else bit_value(new, offset)
                if (value[slot], new) == edge:
                    rose.add(index)
        if inside:
            for index in rose:
                edges[index] += 1
                for chain, terms in chains_of_domain[index]:
                    if all(level(enable) == "1" or level(test) == "1" for enable, test in terms):
                        chain_on[chain] += 1

        # register changes
        updates = []
        for code, new in pending.items():
            if code in scalars:
                updates.extend((slot, new) for slot in scalars[code])
            if code in vectors:
                updates.extend((slot, bit_value(new, offset)) for slot, offset in vectors[code])
        # A change from or to x or z is no change. The edges on which a register
        # stood at x or z are counted apart, from the count of edges when it went there.
        touched = set()
        for slot, new in updates:
            old = value[slot]
            value[slot] = new
            if old == new or slot not in owner:
                continue
            number, domain, group = owner[slot]
            if old in "01" and new in "01":
                if domain not in rose:
                    stray += inside
                elif inside:
                    changes[number] += 1
                    touched.add((group, domain))
            elif old in "01":
                unknown_since[number] = edges[domain]
            elif new in "01":
                unknown[number] += edges[domain] - unknown_since[number]
        for key in touched:
            any_changes[key] += 1

    for slot, (number, domain, _) in owner.items():
        if value[slot] not in "01":
            unknown[number] += edges[domain] - unknown_since[number]

    # without a window every edge counts, up to and with the last time of the run
    if stop is None:
        stop = end
    if stop > end:
        fail(f"the window {start_ns} to {stop_ns} ns lies outside the run, which ends at "
             f"{end * waves.tick_ns:.1f} ns")
    return {
        "domains": domains, "edges": edges, "chain_index": chain_index, "chain_on": chain_on,
        "changes": changes, "any_changes": any_changes, "unknown": unknown, "group_index": group_index,
        "domain_index": domain_index, "stray": stray, "end_ns": end * waves.tick_ns,
        "start_ns": start * waves.tick_ns, "stop_ns": stop * waves.tick_ns, "waves": waves.path,
    }


# tables

def share(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


def domain_span(names):
    names = sorted(set(names))
    if len(names) == 1:
        return names[0]
    split = [re.fullmatch(r"(.*?)(\d+)", name) for name in names]
    if all(split) and len({match.group(1) for match in split}) == 1:
        numbers = sorted(int(match.group(2)) for match in split)
        return f"{split[0].group(1)}{numbers[0]}..{numbers[-1]}"
    return ",".join(names)


def layout(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


def report(design, result, title):
    edges = result["edges"]
    domain_index = result["domain_index"]
    by_group = defaultdict(list)
    for number, register in enumerate(design.registers):
        by_group[register["group"]].append(number)

    def figures(numbers):
        bit_edges = on_edges = gated_edges = changed = unknown = 0
        for number in numbers:
            register = design.registers[number]
            domain = domain_index[register["domain"]]
            bit_edges += edges[domain]
            changed += result["changes"][number]
            unknown += result["unknown"][number]
            if register["chain"]:
                gated_edges += edges[domain]
                on_edges += result["chain_on"][result["chain_index"][(register["chain"], register["domain"])]]
        return bit_edges, gated_edges, on_edges, changed, unknown

    table = []
    for group, numbers in by_group.items():
        registers = [design.registers[number] for number in numbers]
        bit_edges, gated_edges, on_edges, changed, unknown = figures(numbers)
        group_number = result["group_index"][group]
        group_domains = {domain_index[register["domain"]] for register in registers}
        group_edges = sum(edges[domain] for domain in group_domains)
        any_changed = sum(result["any_changes"].get((group_number, domain), 0) for domain in group_domains)
        classes = defaultdict(int)
        for register in registers:
            classes[design.class_of(register)] += 1
        if len(classes) == 1:
            enable = next(iter(classes))
        else:
            enable = ", ".join(f"{name} {classes[name]}" for name in CLASSES if name in classes)
        gates = len({gate for register in registers for gate in register["chain"]})
        domain = domain_span(design.domain_name(register["domain"]) for register in registers)
        table.append((group, len(numbers), domain, enable, gates or "-",
                      share(on_edges, gated_edges) if gated_edges else "-",
                      share(changed, bit_edges), share(any_changed, group_edges), share(unknown, bit_edges)))
    table.sort(key=lambda row: (-row[1], row[0]))

    lines = [title, "", f"netlist {design.path}", f"waves {result['waves']}"]
    lines.append(f"window {result['start_ns']:.1f} to {result['stop_ns']:.1f} ns of a run of "
                 f"{result['end_ns']:.1f} ns")
    order = sorted(range(len(result["domains"])), key=lambda index: design.domain_name(result["domains"][index]))
    for index in order:
        lines.append(f"{design.domain_name(result['domains'][index])}: {edges[index]} edges")
    lines.append("")
    lines.extend(layout(table, ("group", "bits", "domain", "enable", "gates", "enable on %",
                                "bit change %", "any change %", "x %")))

    summary = []
    for index in order:
        domain = result["domains"][index]
        members = [number for number, register in enumerate(design.registers) if register["domain"] == domain]
        classes = [name for name in CLASSES
                   if any(design.class_of(design.registers[number]) == name for number in members)]
        for name in classes + (["all"] if len(classes) > 1 else []):
            numbers = [number for number in members
                       if name == "all" or design.class_of(design.registers[number]) == name]
            bit_edges, gated_edges, on_edges, changed, unknown = figures(numbers)
            summary.append((design.domain_name(domain), name, len(numbers),
                            share(on_edges, gated_edges) if gated_edges else "-", share(changed, bit_edges),
                            share(unknown, bit_edges)))
    bit_edges, gated_edges, on_edges, changed, unknown = figures(range(len(design.registers)))
    summary.append(("all", "all", len(design.registers), share(on_edges, gated_edges), share(changed, bit_edges),
                    share(unknown, bit_edges)))
    lines.append("")
    lines.extend(layout(summary, ("domain", "enable", "bits", "enable on %", "bit change %", "x %")))
    if result["stray"]:
        lines.append("")
        lines.append(f"register changes off the edges of their clock (asynchronous sets and resets), "
                     f"not counted: {result['stray']}")
    return "\n".join(lines) + "\n"


# commands

def labels_of(pairs):
    labels = {}
    for pair in pairs or []:
        label, _, name = pair.partition("=")
        if not label or not name:
            fail(f"--domain takes LABEL=NET_OR_INSTANCE, not '{pair}'")
        labels[name] = label
    return labels


def command_nets(arguments):
    design = Design(read_netlist(arguments.netlist, arguments.top), {})
    names = sorted(design.dump_names())
    lines = []
    for first in range(0, len(names), 64):
        items = ", ".join(f"{arguments.scope}.{name}" for name in names[first:first + 64])
        lines.append(f"$dumpvars(0, {items});")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"register_activity: {len(design.registers)} registers, {len(design.gates)} clock gates, "
          f"{len(names)} dumped nets in {arguments.output}")


def command_table(arguments):
    if (arguments.from_ns is None) != (arguments.to_ns is None):
        fail("give both --from-ns and --to-ns, or neither for the whole run")
    if arguments.from_ns is not None and not 0 <= arguments.from_ns < arguments.to_ns:
        fail(f"the window {arguments.from_ns} to {arguments.to_ns} ns lies outside the run")
    design = Design(read_netlist(arguments.netlist, arguments.top), labels_of(arguments.domain))
    waves = Waves(arguments.vcd, arguments.scope)
    start = 0.0 if arguments.from_ns is None else arguments.from_ns
    result = count(design, waves, start, arguments.to_ns)
    title = "register activity, " + ("whole run" if arguments.from_ns is None else "window")
    text = report(design, result, title)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="register activity by group from a netlist and its waves")
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="write the $dumpvars lines for the nets that the table reads")
    nets.add_argument("netlist")
    nets.add_argument("--top")
    nets.add_argument("--scope", required=True, help="hierarchical path of the netlist in the testbench")
    nets.add_argument("-o", "--output", required=True)
    nets.set_defaults(run=command_nets)

    table = commands.add_parser("table", help="the table by group and the summary by domain")
    table.add_argument("netlist")
    table.add_argument("vcd")
    table.add_argument("--top")
    table.add_argument("--scope", help="VCD scope of the netlist (default: the scope with the most variables)")
    table.add_argument("--from-ns", type=float)
    table.add_argument("--to-ns", type=float)
    table.add_argument("--domain", action="append", metavar="LABEL=NAME",
                       help="names the clock whose root is net or instance NAME")
    table.add_argument("-o", "--output")
    table.set_defaults(run=command_table)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
