#!/usr/bin/env python3
"""Power of a placed netlist by unit, clock domain and kind, from the sign-off's per-instance table."""
import argparse
import collections
import json
import math
import pathlib
import re
import sys

from unit_area import UNITS, attribute, read_sizes

PORT_CLOCKS = ("core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")
DOMAINS = ("core_clk", "cfg_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "none")
KINDS = ("clock network", "sequential", "combinational", "macro")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001


def read_table(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError("%s does not start with the header %s" % (path, " ".join(HEADER)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in watts):
                raise ValueError
        except ValueError:
            raise ValueError("line %d of %s cannot be read: %r" % (number, path, line[:120]))
        if fields[0] in rows:
            raise ValueError("line %d of %s repeats the instance %s" % (number, path, fields[0]))
        rows[fields[0]] = (fields[1], watts)
    return rows


def read_pins(lefs):
    pins = collections.defaultdict(dict)
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    pins[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_connections(path):
    ports = {}
    nets = []
    section = port = None
    open_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    nets.append((words[1], []))
                    open_pins = True
                if open_pins:
                    head = line.split("+")[0].split(";")[0]
                    nets[-1][1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in line or ";" in line:
                        open_pins = False
    return ports, nets


def is_buffer(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None


def breakdown(def_file, lefs, table, macro_mw, fanout=16):
    sizes = read_sizes(lefs)
    comps, _, kind, unit, _ = attribute(def_file, sizes, fanout)
    pins = read_pins(lefs)
    ports, nets = read_connections(def_file)
    rows = read_table(table)

    # table against layout
    clean = {name.replace("\\", ""): name for name in comps}
    power = {}
    for name, (master, watts) in rows.items():
        if name not in clean:
            if master.startswith(("FILLER", "DECAP", "TAPCELL")) and not any(watts):
                continue
            raise ValueError("%s (%s) of %s is not in %s" % (name, master, table, def_file))
        if comps[clean[name]] != master:
            raise ValueError("%s is %s in %s but %s in %s" % (name, master, table, comps[clean[name]], def_file))
        power[clean[name]] = watts
    unpowered = [name for name in comps if name not in power]

    def registered(name):
        master = comps.get(name, "")
        return not master.startswith("ICG") and any(use == "CLOCK" and direction == "INPUT"
                                                    for direction, use in pins.get(master, {}).values())

    # connectivity
    driver = {}
    sinks = collections.defaultdict(list)
    net_at = {}
    outputs = collections.defaultdict(list)
    for net, connections in nets:
        for comp, pin in connections:
            if comp == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = (comp, pin)
                else:
                    sinks[net].append((comp, pin))
                continue
            net_at[comp, pin] = net
            direction = pins[comps[comp]].get(pin, ["INPUT"])[0]
            if direction == "OUTPUT":
                driver[net] = (comp, pin)
                outputs[comp].append(net)
            else:
                sinks[net].append((comp, pin))

    def inputs(name):
        return [pin for pin, (direction, _) in pins[comps[name]].items() if direction == "INPUT" and (name, pin) in net_at]

    def clock_input(name):
        master = comps[name]
        if is_buffer(master):
            return inputs(name)[0] if len(inputs(name)) == 1 else None
        if master.startswith("ICG"):
            return "CLK"
        # the clock muxes pass A1, their functional clock, while test_mode is held low
        if master.startswith("AO22"):
            return "A1"
        return None

    # clock of each net, traced back to a port or to the divider register
    clock_of_net = {}
    clock_cells = {}

    def trace(net, depth=0):
        if net in clock_of_net:
            return clock_of_net[net]
        clock_of_net[net] = None
        source = driver.get(net)
        found = None
        if source and source[0] == "PIN":
            found = source[1] if source[1] in PORT_CLOCKS else None
        elif source and registered(source[0]):
            found = "cfg_clk"
        elif source and depth < 200:
            pin = clock_input(source[0])
            if pin and (source[0], pin) in net_at:
                found = trace(net_at[source[0], pin], depth + 1)
                if found:
                    clock_cells[source[0]] = found
        clock_of_net[net] = found
        return found

    domain = {}
    for name, master in comps.items():
        for pin, (direction, use) in pins[master].items():
            if direction == "INPUT" and (use == "CLOCK" or master.startswith("fakeram") and pin == "clk") \
                    and (name, pin) in net_at:
                found = trace(net_at[name, pin])
                if registered(name):
                    domain[name] = found or "none"

    # clock buffers that lead to ports or nowhere. The divider's own output is no start,
    # because it also feeds the scan chain.
    pending = [net for net, found in clock_of_net.items() if found and not registered(driver[net][0])]
    while pending:
        net = pending.pop()
        for name, pin in sinks[net]:
            if name == "PIN" or name in clock_cells or registered(name) or clock_input(name) != pin:
                continue
            clock_cells[name] = clock_of_net[net]
            for output, (direction, _) in pins[comps[name]].items():
                if direction == "OUTPUT" and (name, output) in net_at:
                    clock_of_net[net_at[name, output]] = clock_of_net[net]
                    pending.append(net_at[name, output])
    domain.update(clock_cells)
    for name, master in comps.items():
        if master.startswith("fakeram"):
            domain[name] = "core_clk"

    # logic takes the domain of the registers it reaches first
    def endpoint(name, pin):
        if name in clock_cells and comps[name].startswith("AO22"):
            return pin == "A1"
        return name in domain

    def follows(name):
        return name != "PIN" and name not in domain and not comps[name].startswith("TIE")

    reach = {}
    for start in filter(follows, comps):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                found = set()
                for net in outputs[name]:
                    for sink, pin in sinks[net]:
                        if sink != "PIN" and endpoint(sink, pin):
                            found.add(sink)
                        elif reach.get(sink):
                            found |= reach[sink]
                reach[name] = frozenset(found)
            elif name not in reach:
                # a loop leaves None behind, so the cell that closes it counts nothing from it
                reach[name] = None
                stack.append((name, True))
                stack.extend((sink, False) for net in outputs[name] for sink, _ in sinks[net]
                             if follows(sink) and sink not in reach)
    for name, ends in reach.items():
        votes = collections.Counter(domain[end] for end in ends if domain[end] != "none")
        domain[name] = max(votes, key=lambda clock: (votes[clock], -DOMAINS.index(clock))) if votes else "none"
    for name in comps:
        domain.setdefault(name, "none")

    # one row of watts per cell: internal, switching, leakage and the configured macro power
    used = collections.Counter()
    watts = {}
    for name, values in power.items():
        added = macro_mw.get(comps[name], 0.0) / 1e3
        used[comps[name]] += 1 if added else 0
        watts[name] = values[:3] + [added]
    for master in macro_mw:
        if not used[master]:
            raise ValueError("--macro-mw names %s, which has no instance in %s" % (master, table))

    def kind_of(name):
        if comps[name].startswith("fakeram"):
            return "macro"
        if name in clock_cells:
            return "clock network"
        return "sequential" if registered(name) else "combinational"

    def unit_of(name):
        if name in clock_cells:
            return "clock network"
        return kind.get(name) or unit.get(name) or "unassigned"

    # fill, decap and taps without power stay out of the domain and kind tables
    drawing = [name for name in watts if kind.get(name) != "fill, decap and taps" or any(watts[name])]
    return {
        "comps": comps, "watts": watts, "unpowered": unpowered, "used": used,
        "unit": {name: unit_of(name) for name in watts},
        "domain": {name: domain[name] for name in drawing},
        "kind": {name: kind_of(name) for name in drawing},
        "registers": collections.Counter(domain[name] for name in comps if registered(name)),
    }


def sums(labels, watts):
    total = collections.defaultdict(lambda: [0.0] * 4)
    count = collections.Counter()
    for name, label in labels.items():
        total[label] = [a + b for a, b in zip(total[label], watts[name])]
        count[label] += 1
    return total, count


def print_table(title, heading, order, total, count, extra=None):
    grand = sum(sum(values) for values in total.values())
    columns = [("Cells", 7), ("Internal", 9), ("Switching", 9), ("Leakage", 9), ("Added", 9), ("Total", 9), ("Share", 7)]
    if extra:
        columns += [(name, 9) for name in extra[0]]
    width = max(len(heading), *(len(label) for label in order))
    rule = "  ".join(["=" * width] + ["=" * size for _, size in columns])
    print(title)
    print()
    print(rule)
    print("  ".join(["%-*s" % (width, heading)] + ["%*s" % (size, name) for name, size in columns]))
    print(rule)
    for label in order:
        if not count[label]:
            continue
        values = [value * 1e3 for value in total[label]]
        cells = ["%-*s" % (width, label), "%7d" % count[label]]
        cells += ["%9.3f" % value for value in values] + ["%9.3f" % sum(values), "%6.1f%%" % (100 * sum(values) * 1e-3 / grand)]
        if extra:
            cells += ["%9s" % value for value in extra[1][label]]
        print("  ".join(cells))
    print(rule)
    values = [sum(total[label][index] for label in total) * 1e3 for index in range(4)]
    print("  ".join(["%-*s" % (width, "total"), "%7d" % sum(count.values())] + ["%9.3f" % value for value in values]
                    + ["%9.3f" % sum(values), "%6.1f%%" % 100] + ["%9s" % "" for _ in (extra[0] if extra else [])]).rstrip())
    print(rule)
    print()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", help="its report.json; by default the one beside the power folder")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="the power that the sign-off adds for each instance of a macro")
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    report = pathlib.Path(args.report or pathlib.Path(args.table).parent.parent / "report.json")
    try:
        macro_mw = {}
        for item in args.macro_mw:
            master, _, milliwatts = item.partition("=")
            macro_mw[master] = float(milliwatts)
        figures = json.loads(report.read_text())["figures"]
        expected = [figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
        found = breakdown(args.def_file, args.lef, args.table, macro_mw, args.fanout)
    except (OSError, KeyError, ValueError) as error:
        print("power-breakdown: FAIL, %s" % error)
        return 1

    print("Power breakdown of %s" % (args.run or args.table))
    print()
    watts = found["watts"]
    order = list(dict.fromkeys(name for _, name in UNITS))
    order += ["unassigned", "spares", "clock network", "SRAM", "fill, decap and taps"]
    totals = []
    total, count = sums(found["unit"], watts)
    totals.append(print_table("Power by unit (mW)", "Unit", order, total, count))

    total, count = sums(found["domain"], watts)
    registers = {label: [found["registers"][label]] for label in DOMAINS}
    totals.append(print_table("Power by clock domain (mW)", "Domain", DOMAINS, total, count, (["Registers"], registers)))

    total, count = sums(found["kind"], watts)
    signoff = {}
    for label, key in zip(KINDS, ("clock", "sequential", "combinational", "macro")):
        mine = sum(total[label]) * 1e3
        theirs = figures.get(key + "_power_mw")
        if theirs is None:
            signoff[label] = ["-", "-"]
        else:
            signoff[label] = ["%.3f" % theirs, "%+.3f" % (mine - theirs) if abs(mine - theirs) >= 5e-4 else "0.000"]
    totals.append(print_table("Power by kind (mW)", "Kind", KINDS, total, count, (["Sign-off", "Diff"], signoff)))

    print("The clock network is every buffer, inverter, clock gate and clock mux between a clock port or")
    print("the cfg_clk divider and a clock pin. The sign-off counts the same cells as clock, except those")
    print("between the divider and its mux, where cfg_clk is defined. Sequential is every other cell with")
    print("a clock pin, macro is the SRAMs.")
    print()
    added = ", ".join("%d %s at %g mW" % (found["used"][master], master, milliwatts) for master, milliwatts in macro_mw.items())
    print("Added is the macro power that the sign-off puts on top of instances.tsv (%s)." % (added or "none given"))
    left_out = len(found["unit"]) - len(found["domain"])
    if left_out:
        print("The %d fill, decap and tap cells draw no power and are left out of the domain and kind tables." % left_out)
    if found["unpowered"]:
        print("%d cells of the DEF have no row in the table." % len(found["unpowered"]))
    print()

    failed = []
    for title, values in zip(("unit", "domain", "kind"), totals):
        for name, value, reference in zip(("internal", "switching", "leakage", "total"), values[:3] + [sum(values)], expected):
            if abs(value - reference) > TOLERANCE * abs(reference):
                failed.append("%s %s %.4f mW against %.4f mW" % (title, name, value, reference))
    if failed:
        print("power-breakdown: FAIL, not within 0.1%% of %s: %s" % (report, "; ".join(failed)))
        return 1
    print("power-breakdown: PASS, every table adds up to %.3f mW, the power_mw of %s, within 0.1%%" % (expected[3], report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
