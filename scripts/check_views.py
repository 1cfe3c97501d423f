#!/usr/bin/env python3
"""Hold the block's netlist, abstract LEF and Liberty views to each other and to the floorplan."""
import argparse
import re
import sys

SIGNAL_TOP_LAYER = 7
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--block", default="quetzal_dts")
args = parser.parse_args()


class Unreadable(Exception):
    pass


def planned_side(name):
    if re.match(r"lane_clk|lane\d_", name):
        return "west"
    if re.match(r"smp_|bin_", name) or name == "core_clk":
        return "east"
    if name.startswith("spec_"):
        return "north"
    return "south"


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_netlist(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{args.block}\b", line):
                inside = True
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    bits = None if msb is None else set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
                    ports[name] = (direction, bits)
                elif ports and re.match(r"^\s*(wire|assign|endmodule)\b", line):
                    break
    if not ports:
        raise Unreadable(f"no ports of module {args.block} in {path}")
    return ports


def read_lef(path):
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {args.block}\s*$(.*?)^END {args.block}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"no MACRO {args.block} in {path}")
    for line in macro.group(1).split("\n"):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE" and pin is None:
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "ORIGIN" and pin is None and (float(fields[1]), float(fields[2])) != (0.0, 0.0):
            raise Unreadable(f"{path}: the macro's origin is not 0 0")
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and fields[0] == "DIRECTION":
            pins[pin]["direction"] = fields[1].lower()
        elif pin and fields[0] == "USE":
            pins[pin]["use"] = fields[1]
        elif pin and fields[0] == "LAYER":
            layer = fields[1]
        elif pin and fields[0] == "RECT":
            pins[pin]["shapes"].append((layer, *[float(value) for value in fields[-4:]]))
        elif pin and fields[0] == "END" and fields[1:] == [pin]:
            pin = None
        elif fields[0] == "OBS":
            pin = None
    if size is None:
        raise Unreadable(f"{path}: the macro has no SIZE")
    return size, pins


def read_liberty(path):
    """Pins by bit, with directions, and each bus's range, from the brace depth."""
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", "", liberty.read(), flags=re.S)
    stack = []
    pins = {}
    buses = {}
    types = {}
    cells = []
    for number, line in enumerate(text.split("\n"), 1):
        bare = re.sub(r'"[^"]*"', '""', line)
        header = re.match(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if bare.count("{") > bare.count("}"):
            if not header:
                raise Unreadable(f"{path} line {number}: a group opens on a line that names none")
            stack.append([header.group(1), header.group(2), {}])
            if header.group(1) == "cell":
                cells.append(header.group(2))
        attribute = re.match(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        for _ in range(bare.count("}") - bare.count("{")):
            if not stack:
                raise Unreadable(f"{path} line {number}: a brace closes no group")
            kind, name, attributes = stack.pop()
            kinds = [group[0] for group in stack]
            if kind == "type" and kinds == ["library"]:
                types[name] = attributes
            elif kind == "bus" and kinds == ["library", "cell"]:
                buses[name] = attributes
            elif kind == "pin" and kinds in (["library", "cell"], ["library", "cell", "bus"]):
                direction = attributes.get("direction")
                if direction is None and kinds[-1] == "bus":
                    direction = stack[-1][2].get("direction")
                pins[name] = direction
    if stack:
        raise Unreadable(f"{path}: group {stack[-1][0]}({stack[-1][1]}) is not closed")
    if cells != [args.block]:
        raise Unreadable(f"{path}: cells {cells}, expected {args.block} alone")
    ranges = {}
    for name, attributes in buses.items():
        kind = types.get(attributes.get("bus_type"))
        if kind is None:
            raise Unreadable(f"{path}: bus {name} has no type")
        first, last = int(kind["bit_from"]), int(kind["bit_to"])
        if int(kind["bit_width"]) != abs(first - last) + 1:
            raise Unreadable(f"{path}: type {attributes.get('bus_type')} is {kind['bit_width']} wide over {first} to {last}")
        ranges[name] = set(range(min(first, last), max(first, last) + 1))
    return pins, ranges


def side_of(shapes, size):
    xs = [value for shape in shapes for value in (shape[1], shape[3])]
    ys = [value for shape in shapes for value in (shape[2], shape[4])]
    distances = {"west": min(xs), "east": size[0] - max(xs), "south": min(ys), "north": size[1] - max(ys)}
    return min(distances, key=distances.get)


def layer_level(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


faults = []
try:
    ports = read_netlist(args.netlist)
    bits = {}
    for name, (direction, indices) in ports.items():
        for index in [None] if indices is None else sorted(indices):
            bits[name if index is None else f"{name}[{index}]"] = direction

    # LEF: the same pins and directions, the planned sides and layers, and the supplies
    size, lef_pins = read_lef(args.lef)
    signals = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}
    for name in sorted(set(bits) - set(signals)):
        faults.append(f"LEF: no pin {name}")
    for name in sorted(set(signals) - set(bits)):
        faults.append(f"LEF: pin {name} is no port of the netlist")
    for name in sorted(set(bits) & set(signals)):
        pin = signals[name]
        if pin["direction"] is None:
            faults.append(f"LEF: {name} has no direction")
        elif pin["direction"] != bits[name]:
            faults.append(f"LEF: {name} is {pin['direction']}, the netlist has {bits[name]}")
        if not pin["shapes"]:
            faults.append(f"LEF: {name} has no shape")
            continue
        side = side_of(pin["shapes"], size)
        if side != planned_side(split_bit(name)[0]):
            faults.append(f"LEF: {name} is on the {side} edge, planned {planned_side(split_bit(name)[0])}")
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            level = layer_level(layer)
            if level is None or level > SIGNAL_TOP_LAYER:
                faults.append(f"LEF: {name} has a shape on {layer}, above M{SIGNAL_TOP_LAYER}")
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"LEF: no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"LEF: {name} has USE {pin['use']}, expected {use}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"LEF: {name} has shapes on {', '.join(layers) or 'no layer'}, expected {SUPPLY_LAYER} alone")

    # each Liberty: the same pins, directions and bus ranges
    for path in args.liberty:
        lib_pins, ranges = read_liberty(path)
        view = path.rsplit("/", 1)[-1]
        for name in sorted(set(bits) - set(lib_pins)):
            faults.append(f"{view}: no pin {name}")
        for name in sorted(set(lib_pins) - set(bits)):
            faults.append(f"{view}: pin {name} is no port of the netlist")
        for name in sorted(set(bits) & set(lib_pins)):
            if lib_pins[name] is None:
                faults.append(f"{view}: {name} has no direction")
            elif lib_pins[name] != bits[name]:
                faults.append(f"{view}: {name} is {lib_pins[name]}, the netlist has {bits[name]}")
        for name, (direction, indices) in sorted(ports.items()):
            if indices is None and name in ranges:
                faults.append(f"{view}: {name} is a bus, the netlist has one bit")
            elif indices is not None and ranges.get(name) != indices:
                width = len(ranges[name]) if name in ranges else 0
                faults.append(f"{view}: bus {name} is {width} bits wide, the netlist has {len(indices)}")
except Exception as error:
    print(f"check-views: FAIL (cannot read the views: {error})")
    sys.exit(1)

for fault in faults:
    print(fault)
if faults:
    print(f"check-views: FAIL ({len(faults)} fault{'' if len(faults) == 1 else 's'}, first: {faults[0]})")
    sys.exit(1)
print(f"check-views: PASS ({len(bits)} port bits of {len(ports)} ports in the netlist, the LEF and "
      f"{len(args.liberty)} Liberty views, on their planned edges at or below M{SIGNAL_TOP_LAYER}, "
      f"VDD and VSS on {SUPPLY_LAYER})")
