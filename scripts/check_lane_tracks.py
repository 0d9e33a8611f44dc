#!/usr/bin/env python3
"""Check that every signal pin of every placed lane lies on one of the array's routing tracks."""

import argparse
import re
import sys
from pathlib import Path


def tracks(text):
    """{(layer, axis): (start, count, step)} from a DEF's TRACKS lines; axis X holds vertical tracks."""
    found = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;",
                                                      text, re.M):
        found.setdefault((layer, axis), (int(start), int(count), int(step)))
    return found


def lane_pins(lef, cell):
    """Size and signal pins {name: [(layer, x1, y1, x2, y2)]} of one macro, in microns."""
    body = re.search(rf"^MACRO {re.escape(cell)}\b(.*?)^END {re.escape(cell)}\b", lef, re.S | re.M)
    if not body:
        sys.exit(f"no MACRO {cell} in the LEF")
    body = body.group(1)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", line)
            if match and layer:
                shapes.append((layer, *(float(value) for value in match.groups())))
        pins[name] = shapes
    return width, height, pins


def place(x, y, width, height, orient, origin):
    """A point of the macro in the array's coordinates, for the DEF's orientations."""
    x0, y0 = origin
    transforms = {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}
    if orient not in transforms:
        sys.exit(f"orientation {orient} is not handled")
    dx, dy = transforms[orient]
    return x0 + dx, y0 + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="the array's DEF")
    parser.add_argument("--lef", type=Path, required=True, help="the lane's abstract")
    parser.add_argument("--cell", default="tok_lane")
    parser.add_argument("--horizontal", nargs="+", default=["M2", "M4", "M6"])
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grid = tracks(text)
    width, height, pins = lane_pins(args.lef.read_text(), args.cell)
    lanes = re.findall(rf"^\s*- (\S+) {re.escape(args.cell)}\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                       text, re.M)
    if not lanes:
        sys.exit(f"{args.def_file}: no placed {args.cell}")
    if not pins:
        sys.exit(f"{args.lef}: no signal pins")

    failed = 0
    for name, x, y, orient in lanes:
        origin = (int(x) / units, int(y) / units)
        checked = 0
        off = []
        for pin, shapes in pins.items():
            for layer, x1, y1, x2, y2 in shapes:
                horizontal = layer in args.horizontal
                axis = "Y" if horizontal else "X"
                if (layer, axis) not in grid:
                    sys.exit(f"no {axis} tracks on {layer} in {args.def_file}")
                start, count, step = grid[(layer, axis)]
                centre = place((x1 + x2) / 2, (y1 + y2) / 2, width, height, orient, origin)
                value = round((centre[1] if horizontal else centre[0]) * units)
                checked += 1
                if (value - start) % step != 0 or not start <= value <= start + (count - 1) * step:
                    off.append(f"{pin} on {layer} at {value / units:.3f} um, "
                               f"{((value - start) % step) / units * 1000:.0f} nm past a track")
        print(f"{name} ({orient}): {checked} pin shapes, {len(off)} off the array's tracks")
        for line in off[:5]:
            print(f"  {line}")
        failed += bool(off)
    print(f"{len(lanes)} lanes, {failed} with pins off track: {'fail' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
