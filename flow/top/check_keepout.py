#!/usr/bin/env python3
"""Find cells and M1-M5 metal inside the array's keep-out in a routed DEF."""

import argparse
import re
import sys
from pathlib import Path

LOW_METALS = ("M1", "M2", "M3", "M4", "M5")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def hard_blockages(text):
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    boxes = []
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        if entry.startswith("PLACEMENT") and "+ PARTIAL" not in entry:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                boxes.append(tuple(int(value) for value in rect))
    return boxes


def find_keepout(text, side_um, where):
    """The keep-out box in DEF units and the DEF's units, or an exit if there is not exactly one."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    # The keep-out is the square hard blockage; the middle channel has one too.
    size = round(side_um * units)
    keepouts = [box for box in hard_blockages(text)
                if abs(box[2] - box[0] - size) <= 1 and abs(box[3] - box[1] - size) <= 1]
    if len(keepouts) != 1:
        sys.exit(f"{where}: expected one hard placement blockage of {side_um} um square, found {len(keepouts)}")
    return keepouts[0], units


def cell_boxes(text, sizes, units):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        yield name, (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))


def wire_boxes(text, section_name):
    """Boxes of the routed segments of one net section, each widened by a small margin."""
    section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
    if section is None:
        return
    for net_text in re.split(r"\n\s*- ", section.group(1))[1:]:
        net = net_text.split()[0]
        for layer, width, rest in re.findall(
                r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+) (\d+ )?(.*?)(?=\n|NEW|;)", net_text):
            if layer not in LOW_METALS:
                continue
            half = int(width) // 2 if width else 0
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for x, y in points:
                yield net, layer, (x - half, y - half, x + half, y + half)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                yield net, layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE (\S+) BY (\S+) ;", lef.read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="cell and block LEFs, for sizes")
    parser.add_argument("--size", type=float, default=40.0, help="keep-out side, um")
    args = parser.parse_args()

    text = args.def_file.read_text()
    keepout, units = find_keepout(text, args.size, args.def_file)
    sizes = macro_sizes(args.lef)

    cells = [name for name, box in cell_boxes(text, sizes, units) if overlaps(box, keepout)]
    wires = sorted({(net, layer) for section in ("NETS", "SPECIALNETS")
                    for net, layer, box in wire_boxes(text, section)
                    if overlaps((box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1), keepout)})

    print("keep-out ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um".format(*(value / units for value in keepout)))
    print(f"cells inside: {len(cells)} {' '.join(cells[:10])}")
    print(f"M1-M5 wires inside: {len(wires)} {' '.join(f'{net}/{layer}' for net, layer in wires[:10])}")
    if not sizes:
        sys.exit("no LEF sizes read, so cells were not checked")
    if cells or wires:
        sys.exit(1)


if __name__ == "__main__":
    main()
