#!/usr/bin/env python3
import argparse
import re
import sys

GAP = 0.05


def fail(message):
    print(f"check-sram-markers: FAIL ({message})")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_lef(path, macro):
    text = read_text(path)
    body = re.search(rf"MACRO {re.escape(macro)}\b(.*?)END {re.escape(macro)}\b", text, re.S)
    if not body:
        fail(f"{macro} not found in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1))
    pins = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body.group(1), re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            for rect in re.findall(r"RECT ([\d.\s-]+);", rects):
                pins.append((layer, [float(value) for value in rect.split()]))
    return float(size.group(1)), float(size.group(2)), pins


def read_def(path, macro):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS line in {path}")
    scale = float(units.group(1))
    found = re.findall(rf"- (\S+) {re.escape(macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text)
    return [(name, int(x) / scale, int(y) / scale, orient) for name, x, y, orient in found]


def place(rect, x0, y0, width, height, orient):
    left, bottom, right, top = rect
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    return left + x0, bottom + y0, right + x0, top + y0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fakeram7_2048x39")
    parser.add_argument("--rule", default="M4.S.2")
    parser.add_argument("--layer", default="M4")
    arguments = parser.parse_args()

    lines = read_text(arguments.violations).splitlines()
    width, height, pins = read_lef(arguments.lef, arguments.macro)
    instances = read_def(arguments.def_file, arguments.macro)
    if not instances:
        fail(f"no {arguments.macro} placed in {arguments.def_file}")

    # every signal pin shape on the layer, in die coordinates
    shapes = []
    for name, x0, y0, orient in instances:
        for layer, rect in pins:
            if layer == arguments.layer:
                shapes.append((name, place(rect, x0, y0, width, height, orient)))

    markers = []
    for line in lines:
        words = line.split()
        if not words or words[0] != arguments.rule:
            continue
        if len(words) != 5:
            fail(f"unparsed line: {line}")
        markers.append([float(value) for value in words[1:]])

    # a marker stands in the gap beside a pin square, on the pin's own row
    outside = []
    for left, bottom, right, top in markers:
        near = any(
            s_bottom - 1e-4 <= bottom and top <= s_top + 1e-4
            and s_left - GAP - 1e-4 <= left and right <= s_right + GAP + 1e-4
            for _, (s_left, s_bottom, s_right, s_top) in shapes
        )
        if not near:
            outside.append((left, bottom, right, top))

    if outside:
        sample = ", ".join(f"({m[0]:.3f}, {m[1]:.3f})" for m in outside[:5])
        fail(f"{len(outside)} of {len(markers)} {arguments.rule} markers lie away from every "
             f"{arguments.macro} pin, first at {sample}")
    print(f"check-sram-markers: not checked: rules other than {arguments.rule}, and the macro's "
          "own layout, which the kit does not ship")
    print(f"check-sram-markers: PASS ({len(markers)} {arguments.rule} markers, each within "
          f"{GAP * 1000:.0f} nm of a signal pin of one of {len(instances)} {arguments.macro} "
          "on that pin's row)")


if __name__ == "__main__":
    main()
