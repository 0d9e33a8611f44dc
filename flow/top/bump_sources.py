#!/usr/bin/env python3
"""Print the array's bump feed points for sign-off's [power] table, spread along each rail's M9 strap under a pad."""

import argparse
import re
import sys
from pathlib import Path


def stripes(text, layer):
    """{net: [(centre, low, high)]} of a DEF's special stripes on one layer, centre across the stripe."""
    found = {}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                rf"{layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                found.setdefault(net, []).append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
            elif y0 == y1:
                found.setdefault(net, []).append((int(y0), min(int(x0), int(x1)), max(int(x0), int(x1))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="the array's DEF with its power grid")
    parser.add_argument("--max-pitch", type=float, default=35.0, help="largest bump spacing along a rail, um")
    parser.add_argument("--pad", type=float, default=12.0, help="bump pad width, um")
    parser.add_argument("--step", type=float, default=1.0, help="feed point spacing under a pad, um")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    upright = stripes(text, "M9")
    across = stripes(text, "M8")

    lines = []
    for net in ("VDD", "VSS"):
        xs = sorted({centre for centre, _, _ in upright.get(net, [])})
        ys = sorted({centre for centre, _, _ in across.get(net, [])})
        if not xs or not ys:
            sys.exit(f"{args.def_file}: no M9 or M8 stripes of {net}")

        # M8 may run denser than the bumps: a bump row goes on the furthest M8
        # strap within the limit of the last row, and on the last strap where
        # the final row would stand too far from the edge.
        rows = [ys[0]]
        for index, centre in enumerate(ys[1:], start=1):
            following = ys[index + 1] if index + 1 < len(ys) else None
            if following is None or following - rows[-1] > args.max_pitch * units:
                if centre != rows[-1]:
                    rows.append(centre)
        if 2 * (die[3] - rows[-1]) > args.max_pitch * units and rows[-1] != ys[-1]:
            rows.append(ys[-1])
        ys = rows

        # The bumps of one rail must lie no further apart than the limit, also
        # from the die's edges, or the corners of the grid sag.
        for name, centres, low, high in (("x", xs, die[0], die[2]), ("y", ys, die[1], die[3])):
            gaps = [b - a for a, b in zip(centres, centres[1:])]
            edges = [centres[0] - low, high - centres[-1]]
            widest = max(gaps + [2 * edge for edge in edges]) / units
            if widest > args.max_pitch:
                sys.exit(f"{net}: bumps {widest:.2f} um apart in {name}, over {args.max_pitch} um")

        # One bump per crossing of the rail's M9 strap and a bump row's M8 strap. Its pad feeds the
        # M9 strap over the pad's whole width, not at a single point, which would
        # put the whole current of a bump through one strap section.
        steps = round(args.pad / args.step)
        offsets = [(index - steps / 2) * args.step * units for index in range(steps + 1)]
        spans = {centre: (low, high) for centre, low, high in upright[net]}
        points = []
        for x in xs:
            low, high = spans[x]
            for y in ys:
                points += [f'["M9", {x / units:.3f}, {(y + offset) / units:.3f}]' for offset in offsets
                           if low <= y + offset <= high]
        print(f"# {net}: {len(xs)} x {len(ys)} bumps, {(xs[1] - xs[0]) / units:.2f} um apart, "
              f"{len(points)} feed points", file=sys.stderr)
        lines.append(f"sources.{net} = [" + ",\n  ".join(points) + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
