#!/usr/bin/env python3
"""Nets that global routing takes across the array's cuts: the vertical channels where they meet the band, and
the band and the outer channels at the keep-out, against the raw tracks there."""

import argparse
import re
import sys
from collections import defaultdict

VERTICAL = ("M1", "M3", "M5", "M7")
HORIZONTAL = ("M2", "M4", "M6")


def read_def(path, lane_cell):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        tracks[layer].append((axis, int(start), int(count), int(step)))
    lanes = [(int(x), int(y), orient) for x, y, orient in
             re.findall(r"- \S+ " + re.escape(lane_cell) + r" \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text)]
    if not lanes:
        raise SystemExit(f"{path}: no placed {lane_cell}")
    return units, die, tracks, lanes


def read_size(path, cell):
    text = open(path).read()
    match = re.search(r"MACRO " + re.escape(cell) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no SIZE for {cell}")
    return float(match.group(1)), float(match.group(2))


def read_guides(path):
    guides = []
    with open(path) as handle:
        net = None
        for line in handle:
            line = line.strip()
            if line in ("(", ""):
                continue
            if line == ")":
                net = None
                continue
            fields = line.split()
            if net is None and len(fields) == 1:
                net = fields[0]
                continue
            if len(fields) != 5 or net is None:
                raise SystemExit(f"{path}: cannot read '{line}'")
            guides.append((net, fields[4], *map(int, fields[:4])))
    return guides


def track_count(tracks, layer, axis, low, high):
    total = 0
    for track_axis, start, count, step in tracks.get(layer, []):
        if track_axis != axis:
            continue
        first = max(0, -(-(low - start) // step))
        last = min(count - 1, (high - start) // step)
        total += max(0, last - first + 1)
    return total


def crossing(guides, layers, line_axis, line, low, high):
    # line_axis y: a horizontal line at y = line from x low to high, crossed on vertical layers
    nets = defaultdict(set)
    for net, layer, x1, y1, x2, y2 in guides:
        if layer not in layers:
            continue
        if line_axis == "y" and y1 < line < y2 and x1 < high and x2 > low:
            nets[layer].add(net)
        if line_axis == "x" and x1 < line < x2 and y1 < high and y2 > low:
            nets[layer].add(net)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the lane's abstract")
    parser.add_argument("--lane-cell", default="tok_lane")
    parser.add_argument("--keepout-x", type=float, required=True, help="keep-out centre, um")
    args = parser.parse_args()

    units, die, tracks, lanes = read_def(args.def_file, args.lane_cell)
    width, height = (round(value * units) for value in read_size(args.lef, args.lane_cell))
    guides = read_guides(args.guides)
    columns = sorted({x for x, y, orient in lanes})
    rows = sorted({y for x, y, orient in lanes})
    if len(rows) != 2:
        raise SystemExit(f"expected two rows of lanes, found {len(rows)}")
    band_low, band_high = rows[0] + height, rows[1]

    cuts = []
    for index in range(len(columns) - 1):
        west, east = columns[index] + width, columns[index + 1]
        for side, line in (("row 0", band_low), ("row 1", band_high)):
            cuts.append((f"C{index}-{index + 1} at the band, {side} side", "y", line, west, east, VERTICAL))
    keepout = round(args.keepout_x * units)
    cuts.append(("band through the keep-out", "x", keepout, band_low, band_high, HORIZONTAL))
    cuts.append(("south channel at the keep-out", "x", keepout, die[1], rows[0], HORIZONTAL))
    cuts.append(("north channel at the keep-out", "x", keepout, rows[1] + height, die[3], HORIZONTAL))

    print(f"{'cut':40s} {'layer':6s} {'nets':>6s} {'tracks':>7s} {'use':>6s}")
    for name, axis, line, low, high, layers in cuts:
        nets = crossing(guides, layers, axis, line, low, high)
        track_axis = "X" if axis == "y" else "Y"
        total_nets = set()
        total_tracks = 0
        for layer in layers:
            count = track_count(tracks, layer, track_axis, low, high)
            if count == 0:
                continue
            total_nets |= nets[layer]
            total_tracks += count
            print(f"{name:40s} {layer:6s} {len(nets[layer]):6d} {count:7d} {100.0 * len(nets[layer]) / count:5.0f}%")
        if total_tracks == 0:
            raise SystemExit(f"{name}: no tracks")
        print(f"{name:40s} {'all':6s} {len(total_nets):6d} {total_tracks:7d} "
              f"{100.0 * len(total_nets) / total_tracks:5.0f}%  ({(high - low) / units:.3f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
