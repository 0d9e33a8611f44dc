#!/usr/bin/env python3
"""Copy of a routed DEF with one new net: a single M4 wire on a free track, for a test of the extractor."""

import argparse
import re
import sys
from pathlib import Path


def layer_shapes(text, layer):
    """(x0, y0, x1, y1) of each wire on one layer, from the routed paths of NETS and SPECIALNETS"""
    shapes = []
    for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*(?:\S+\s+)?)+)",
                             text):
        if match.group(1) != layer:
            continue
        x = y = None
        points = []
        for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(3)):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            shapes.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        if len(points) == 1:
            shapes.append((x, y, x, y))
    for match in re.finditer(r"RECT\s+" + re.escape(layer) + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        x0, y0, x1, y1 = map(int, match.groups())
        shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in", type=Path)
    parser.add_argument("def_out", type=Path)
    parser.add_argument("--x", type=float, required=True, help="west end of the wire, um")
    parser.add_argument("--length", type=float, default=10.0, help="um")
    parser.add_argument("--y", type=float, default=28.0, help="search for a free track from here, um")
    parser.add_argument("--clearance", type=float, default=0.5, help="free M4 on each side, um")
    args = parser.parse_args()

    text = args.def_in.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    track = re.search(r"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M4 ;", text)
    first, count, step = map(int, track.groups())
    x0 = round(args.x * units)
    x1 = x0 + round(args.length * units)
    margin = round(args.clearance * units)
    shapes = layer_shapes(text, "M4")

    def free(y):
        return not any(s[0] <= x1 + margin and s[2] >= x0 - margin and s[1] <= y + margin and s[3] >= y - margin
                       for s in shapes)

    tracks = sorted((first + index * step for index in range(count)), key=lambda y: abs(y - args.y * units))
    y = next((y for y in tracks if free(y)), None)
    if y is None:
        sys.exit(f"no free M4 track from {args.x} um to {args.x + args.length} um")

    nets = re.search(r"^NETS (\d+) ;", text, re.M)
    net = f"- probe_wire\n  + ROUTED M4 ( {x0} {y} ) ( {x1} * )\n  + USE SIGNAL ;\n"
    text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;" + text[nets.end():]
    end = text.index("END NETS")
    args.def_out.write_text(text[:end] + net + text[end:])
    print(f"probe_wire: M4 from ({x0 / units:.3f}, {y / units:.3f}) to ({x1 / units:.3f}, {y / units:.3f}) um, "
          f"{len(shapes)} M4 shapes read")


if __name__ == "__main__":
    main()
