#!/usr/bin/env python3
"""Open the array's keep-out in its abstract: M1-M5 obstructions are cut back to the keep-out's edges.

The abstract merges the layout's shapes into larger obstructions, and some of them reach over the
keep-out, where the array has no M1-M5 metal and the chip places its sensor. The keep-out is read from
the routed DEF (its square hard placement blockage), and the LEF is rewritten in place.
"""

import argparse
import re
import sys
from pathlib import Path

from check_keepout import LOW_METALS, find_keepout


def cut(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    h0, h1, h2, h3 = hole
    if not (x0 < h2 and h0 < x1 and y0 < h3 and h1 < y1):
        return [rect]
    parts = []
    if y0 < h1:
        parts.append((x0, y0, x1, h1))
    if h3 < y1:
        parts.append((x0, h3, x1, y1))
    low, high = max(y0, h1), min(y1, h3)
    if x0 < h0:
        parts.append((x0, low, h0, high))
    if h2 < x1:
        parts.append((h2, low, x1, high))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--size", type=float, default=40.0, help="keep-out side, um")
    args = parser.parse_args()

    keepout, units = find_keepout(args.def_file.read_text(), args.size, args.def_file)
    hole = tuple(value / units for value in keepout)

    lines = args.lef.read_text().splitlines()
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit(f"{args.lef}: no OBS section")
    out = []
    layer = None
    in_obs = False
    opened = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = re.match(r"\s*LAYER (\S+)", line)
        if in_obs and match:
            layer = match.group(1)
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if in_obs and match and layer in LOW_METALS:
            rect = tuple(float(value) for value in match.groups()[1:])
            parts = cut(rect, hole)
            if parts != [rect]:
                opened += 1
                out += [f"{match.group(1)}RECT {p[0]:.3f} {p[1]:.3f} {p[2]:.3f} {p[3]:.3f} ;" for p in parts]
                continue
        out.append(line)
    args.lef.write_text("\n".join(out) + "\n")
    print("keep-out ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um: {} M1-M5 obstructions cut back".format(*hole, opened))


if __name__ == "__main__":
    main()
