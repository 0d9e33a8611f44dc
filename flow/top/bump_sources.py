#!/usr/bin/env python3
"""Print the array's bump feed points for sign-off's [power] table: VDD and VSS bumps on one checkerboard."""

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


def pairs(found, layer):
    """[(middle, {net: centre})] of the VDD and VSS straps that run side by side on a layer."""
    power = sorted({centre for centre, _, _ in found.get("VDD", [])})
    ground = sorted({centre for centre, _, _ in found.get("VSS", [])})
    if not power or not ground:
        sys.exit(f"no {layer} stripes of VDD and VSS")
    paired = []
    for centre in power:
        nearest = min(ground, key=lambda other: abs(other - centre))
        paired.append(((centre + nearest) // 2, {"VDD": centre, "VSS": nearest}))
    return paired


def every(paired, pitch, low, high, name):
    """Every n-th of the pairs, n set by the bump pitch, the set centred between low and high."""
    period = paired[1][0] - paired[0][0]
    if any(b[0] - a[0] != period for a, b in zip(paired, paired[1:])):
        sys.exit(f"the {name} straps are not evenly spaced")
    step = round(pitch / period)
    if step < 1 or step * period != pitch:
        sys.exit(f"a bump pitch of {pitch / 1000} um is no whole multiple of the {name} pitch {period / 1000} um")
    choices = [paired[start::step] for start in range(step)]
    return max(choices, key=lambda chosen: (len(chosen), -abs((chosen[0][0] - low) - (high - chosen[-1][0]))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="the array's DEF with its power grid")
    parser.add_argument("--pitch", type=float, default=61.44, help="bump pitch in both directions, um")
    parser.add_argument("--pad", type=float, default=12.0, help="length of M9 strap under a bump pad, um")
    parser.add_argument("--step", type=float, default=1.0, help="feed point spacing under a pad, um")
    parser.add_argument("--corner", choices=("VDD", "VSS"), default="VSS", help="rail of the south-west bump")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (\d+) (\d+) \)", text).groups()]
    upright = stripes(text, "M9")
    across = stripes(text, "M8")
    pitch = round(args.pitch * units)

    # Bump sites
    # A site stands between a VDD and a VSS strap on M9 and between a VDD and
    # a VSS strap on M8, so that whichever rail it takes, its pad spans that
    # rail's M9 strap and one of its M8 crossings.
    columns = every(pairs(upright, "M9"), pitch, die[0], die[2], "M9")
    rows = every(pairs(across, "M8"), pitch, die[1], die[3], "M8")
    spans = {net: {centre: (low, high) for centre, low, high in upright[net]} for net in ("VDD", "VSS")}

    # Checkerboard
    # A pad feeds its strap over its whole length, since a single point would
    # put the whole current of a bump through one strap section.
    steps = round(args.pad / args.step)
    offsets = [(index - steps / 2) * args.step * units for index in range(steps + 1)]
    other = {"VDD": "VSS", "VSS": "VDD"}
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for column_index, (_, column) in enumerate(columns):
        for row_index, (y, _) in enumerate(rows):
            net = args.corner if (column_index + row_index) % 2 == 0 else other[args.corner]
            x = column[net]
            low, high = spans[net][x]
            bumps[net] += 1
            points[net] += [(x, y + offset) for offset in offsets if low <= y + offset <= high]

    print(f"# {len(columns)} x {len(rows)} sites {args.pitch:.2f} um apart, "
          f"x {columns[0][0] / units:.2f} to {columns[-1][0] / units:.2f}, "
          f"y {rows[0][0] / units:.2f} to {rows[-1][0] / units:.2f}", file=sys.stderr)
    for net in ("VDD", "VSS"):
        print(f"# {net}: {bumps[net]} bumps, {len(points[net])} feed points", file=sys.stderr)
        listed = [f'["M9", {x / units:.3f}, {y / units:.3f}]' for x, y in sorted(points[net])]
        print(f"sources.{net} = [" + ",\n  ".join(listed) + "]")


if __name__ == "__main__":
    main()
