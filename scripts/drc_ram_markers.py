#!/usr/bin/env python3
"""Show that every marker of one DRC rule in the array lies over a RAM inside a lane.

The RAMs have no layout of their own. Where the lane is checked alone, sign-off's DRC takes each RAM as
its LEF pins, and the lane's vias onto the RAMs' M4 supply bars pass. In the array the RAMs sit inside the
lane's GDS as empty cells, and the same vias stand alone. This script reads the markers of a sign-off DRC
run (its violations.txt: rule and box in um, one a line), places every RAM of the lane's DEF in every lane
of the array's DEF, and fails on any marker of the rule outside a RAM outline, on a line it can't read, or
on a lane that is not placed R0.
"""

import argparse
import re
import sys
from pathlib import Path


def def_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def placements(text, master_pattern):
    """(master, x, y, orientation) in um of the DEF's components whose master matches."""
    units = def_units(text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    found = []
    for master, x, y, orient in re.findall(
            r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if re.fullmatch(master_pattern, master):
            found.append((master, int(x) / units, int(y) / units, orient))
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE (\S+) BY (\S+) ;",
                                              path.read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("violations", type=Path, help="a sign-off DRC run's drc/violations.txt")
    parser.add_argument("--rule", required=True, help="the rule whose markers are judged, such as M4.W.3")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--lane-def", type=Path, required=True)
    parser.add_argument("--lane-cell", default="tok_lane")
    parser.add_argument("--ram-lef", type=Path, action="append", required=True)
    parser.add_argument("--margin", type=float, default=0.01, help="um around each RAM outline")
    args = parser.parse_args()

    if not args.violations.is_file():
        sys.exit(f"{args.violations}: no such file")
    markers = []
    for number, line in enumerate(args.violations.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{args.violations}:{number}: not a rule and a box: {line!r}")
        try:
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            sys.exit(f"{args.violations}:{number}: not a rule and a box: {line!r}")
        if fields[0] == args.rule:
            markers.append(box)

    sizes = lef_sizes(args.ram_lef)
    if not sizes:
        sys.exit("no RAM size in the LEFs given")
    lanes = placements(args.top_def.read_text(), re.escape(args.lane_cell))
    if not lanes:
        sys.exit(f"{args.top_def}: no {args.lane_cell}")
    turned = [lane for lane in lanes if lane[3] != "N"]
    if turned:
        sys.exit(f"{len(turned)} lanes are not placed R0, which this script does not handle")
    rams = []
    for master, x, y, orient in placements(args.lane_def.read_text(), "|".join(map(re.escape, sizes))):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        rams.append((x, y, x + width, y + height))
    if not rams:
        sys.exit(f"{args.lane_def}: no RAM of the LEFs given")
    outlines = [(lx + x0 - args.margin, ly + y0 - args.margin, lx + x1 + args.margin, ly + y1 + args.margin)
                for _, lx, ly, _ in lanes for x0, y0, x1, y1 in rams]

    outside = [box for box in markers
               if not any(o[0] <= box[0] and box[2] <= o[2] and o[1] <= box[1] and box[3] <= o[3] for o in outlines)]
    print(f"{args.rule}: {len(markers)} markers, {len(markers) - len(outside)} over a RAM of a lane "
          f"({len(lanes)} lanes, {len(rams)} RAMs each), {len(outside)} elsewhere")
    for box in outside[:10]:
        print("  elsewhere: ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box))
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
