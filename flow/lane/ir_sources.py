#!/usr/bin/env python3
"""Print the lane's IR feed points: where the array's M7 straps land on the lane's M6 supply pins."""

import argparse
import re
import sys
from pathlib import Path


def special_stripes(text, layer, upright):
    """{net: set of centre lines} of a DEF's special wires on one layer, x for upright stripes, else y."""
    found = {}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            if upright and x0 == x1:
                found.setdefault(net, set()).add(int(x0))
            elif not upright and y0 == y1:
                found.setdefault(net, set()).add(int(y0))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="the array's DEF with its power grid")
    parser.add_argument("--lane", type=Path, required=True, help="the lane's DEF")
    parser.add_argument("--cell", default="tok_lane")
    parser.add_argument("--column", type=float, metavar="X",
                        help="print the points of the column at x X (um) instead of the worst one")
    args = parser.parse_args()

    top = args.top.read_text()
    lane = args.lane.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", lane).group(1))
    lane_width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", lane).group(1))

    # Lane columns
    # Every lane in a column sees the same straps. The column whose first strap
    # lands furthest from a lane edge leaves the longest M6 run unfed, so its
    # points are the ones the lane is signed off with.
    columns = sorted({int(x) for x in re.findall(rf"- \S+ {args.cell} \+ FIXED \( (\d+) \d+ \) (?:N|FS)\b", top)})
    if not columns:
        sys.exit(f"{args.top}: no placed {args.cell}")
    straps = special_stripes(top, "M7", upright=True)
    rails = special_stripes(lane, "M6", upright=False)

    worst = None
    chosen = None
    for column in columns:
        landing = {net: sorted(x - column for x in straps.get(net, ()) if column < x < column + lane_width)
                   for net in ("VDD", "VSS")}
        if not all(landing.values()):
            sys.exit(f"no M7 strap of VDD and VSS over the column at x {column / units}")
        overhang = max(max(xs[0], lane_width - xs[-1]) for xs in landing.values())
        print(f"# column at x {column / units:.3f} um: {len(landing['VDD'])} straps a net, "
              f"longest unfed end {overhang / units:.2f} um", file=sys.stderr)
        if worst is None or overhang > worst[0]:
            worst = (overhang, column, landing)
        if args.column is not None and abs(column / units - args.column) < 0.5:
            chosen = (overhang, column, landing)

    if args.column is not None and chosen is None:
        sys.exit(f"no column of {args.cell} at x {args.column}")
    overhang, column, landing = chosen or worst
    print(f"# M7 landings of the array's lane column at x = {column / units:.3f} um")
    for net in ("VDD", "VSS"):
        points = [f'["M6", {x / units:.3f}, {y / units:.3f}]' for x in landing[net] for y in sorted(rails[net])]
        print(f"sources.{net} = [" + ",\n  ".join(points) + "]")


if __name__ == "__main__":
    main()
