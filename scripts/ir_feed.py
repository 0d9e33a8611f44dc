#!/usr/bin/env python3
"""How a sign-off IR run of the array was fed: bumps, the worst point, and where the lanes' current went."""

import argparse
import bisect
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
NEAR = 0.005


def fail(message):
    sys.exit(f"ir_feed: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report_figures(run):
    path = run / "report.json"
    try:
        report = json.loads(read(path))
        checks = report["checks"]
        power, ir = checks["power"], checks["ir"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{path} can't be read ({error!r})")

    total = report.get("figures", {}).get("power_mw")
    if total is None:
        fail(f"{path} gives no power_mw")
    lane_mw = None
    for note in power.get("notes", []):
        match = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            lane_mw = float(match.group(2))
        elif re.search(r"the power of \S+ is only what Liberty and power\.macro_mw state", note):
            lane_mw = 0.0
    if lane_mw is None:
        fail(f"{path}: the power check's notes say nothing of the lanes' power")

    worst = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        found = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)", item.get("text", ""))
        if match and found:
            worst[match.group(1)] = {"pct": float(found.group(1)), "mv": float(found.group(2)),
                                     "instance": found.group(3),
                                     "at": (float(found.group(4)), float(found.group(5)))}
    points = {}
    for note in ir.get("notes", []):
        for rail, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", note):
            points[rail] = int(count)
    for rail in RAILS:
        if rail not in worst:
            fail(f"{path}: no drop/{rail} item with a place")
        if rail not in points:
            fail(f"{path}: the ir check does not say how many feed points {rail} had")
    return report, total, lane_mw, worst, points


def feed_points(path):
    text = read(path)
    points = {}
    for rail in RAILS:
        match = re.search(rf"sources\.{rail} = \[(.*?)\]\s*$", text, re.S | re.M)
        if not match:
            fail(f"{path}: no sources.{rail}")
        found = re.findall(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', match.group(1))
        if not found:
            fail(f"{path}: sources.{rail} lists no point")
        points[rail] = sorted((float(x), float(y)) for _, x, y in found)
    return points


def pads(points, gap=1.5):
    """Feed points grouped into pads along one strap: [(x, low y, high y)]."""
    grouped = []
    for x, y in points:
        if grouped and grouped[-1][0] == x and y - grouped[-1][2] <= gap:
            grouped[-1][2] = y
        else:
            grouped.append([x, y, y])
    return [tuple(pad) for pad in grouped]


def lattice(values, pitch):
    """Phase of values that should all lie on one lattice of the pitch."""
    phases = sorted(value % pitch for value in values)
    if phases[-1] - phases[0] > 0.01:
        fail(f"bump centres do not lie on one {pitch} um lattice (phases {phases[0]:.3f} to {phases[-1]:.3f})")
    return phases[0]


def checkerboard(feed, pitch):
    """Sites of both rails: {rail: [(site x, site y, strap x, pad)]} and the lattice's phase."""
    length = {rail: max(high - low for _, low, high in pads(feed[rail])) for rail in RAILS}
    full = {rail: [pad for pad in pads(feed[rail]) if pad[2] - pad[1] >= length[rail] - 0.01] for rail in RAILS}
    strap = {rail: sorted({pad[0] for pad in pads(feed[rail])}) for rail in RAILS}

    # A site lies midway between the VSS and VDD straps that its column pairs.
    middles = []
    for x in strap["VSS"]:
        partner = min(strap["VDD"], key=lambda other: abs(other - x))
        if abs(partner - x) < pitch / 4:
            middles.append((x + partner) / 2)
    if not middles:
        fail("no VDD strap of a bump column lies near a VSS one")
    phase_x = lattice(middles, pitch)
    phase_y = lattice([(low + high) / 2 for rail in RAILS for _, low, high in full[rail]], pitch)

    sites = {}
    for rail in RAILS:
        sites[rail] = []
        for x, low, high in pads(feed[rail]):
            column = phase_x + round((x - phase_x) / pitch) * pitch
            row = phase_y + round(((low + high) / 2 - phase_y) / pitch) * pitch
            sites[rail].append((column, row, x, (low, high)))
    return sites, (phase_x, phase_y)


def def_layout(path, cell):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or not re.search(r"^END DESIGN", text, re.M):
        fail(f"{path}: no units, die area or end of design")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]
    lanes = [(name.replace("\\", ""), int(x) / units, int(y) / units, orient) for name, x, y, orient in re.findall(
        rf"^\s*- (\S+) {re.escape(cell)}\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)]
    if not lanes:
        fail(f"{path}: no placed {cell}")
    cells = {name.replace("\\", ""): (int(x) / units, int(y) / units) for name, x, y in re.findall(
        r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)}
    return die, lanes, cells


def lef_supply(path, cell):
    text = read(path)
    body = re.search(rf"^MACRO {re.escape(cell)}\b(.*?)^END {re.escape(cell)}\b", text, re.S | re.M)
    if not body:
        fail(f"{path}: no MACRO {cell}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1))
    if not size:
        fail(f"{path}: {cell} has no SIZE")
    shapes = {}
    for rail in RAILS:
        pin = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", body.group(1), re.S | re.M)
        if not pin:
            fail(f"{path}: {cell} has no pin {rail}")
        layer = None
        shapes[rail] = []
        for line in pin.group(1).splitlines():
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", line)
            if match:
                shapes[rail].append((layer, *(float(value) for value in match.groups())))
    return float(size.group(1)), float(size.group(2)), shapes


def place(x, y, width, height, orient, origin):
    transforms = {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}
    if orient not in transforms:
        fail(f"orientation {orient} is not handled")
    dx, dy = transforms[orient]
    return origin[0] + dx, origin[1] + dy


def instance_power(path):
    rows = {}
    text = read(path).splitlines()
    if not text or text[0].split("\t")[:1] != ["instance"] or "total_w" not in text[0].split("\t"):
        fail(f"{path}: not an instance power table")
    column = text[0].split("\t").index("total_w")
    for line in text[1:]:
        fields = line.split("\t")
        try:
            rows[fields[0]] = float(fields[column])
        except (IndexError, ValueError):
            fail(f"{path}: can't read the line {line!r}")
    return rows


def segments(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        head = next(rows, None)
        if not head or len(head) != 7 or head[-1] != "Current":
            fail(f"{path}: not a current table")
        for number, row in enumerate(rows, 2):
            try:
                yield row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            except (IndexError, ValueError):
                fail(f"{path}, line {number}: can't read {row!r}")


def currents(path, rail_pads, ties, half_width=1.0):
    """Current of each bump and of each lane's supply-shape centres, from the solver's segment table.

    A bump's feed points are 2 um squares, so its pad covers the strap's whole width and runs 1 um past the
    first and last point. Its current is what leaves the pad along the strap and down its vias.
    """
    bump = [0.0] * len(rail_pads)
    tie = {point: 0.0 for point in ties}
    columns = {}
    for index, (x, low, high) in enumerate(rail_pads):
        columns.setdefault(x, []).append((low - half_width, high + half_width, index))
    straps = sorted(columns)

    def pad_of(x, y):
        at = bisect.bisect_left(straps, x - half_width - NEAR)
        for strap in straps[at:at + 2]:
            if abs(strap - x) <= half_width + NEAR:
                for low, high, index in columns[strap]:
                    if low - NEAR <= y <= high + NEAR:
                        return index
        return None

    for layer_a, xa, ya, layer_b, xb, yb, amps in segments(path):
        if layer_a == "M9" and layer_b == "M9":
            first, second = pad_of(xa, ya), pad_of(xb, yb)
            if (first is None) != (second is None):
                bump[first if first is not None else second] += amps
        elif "M9" in (layer_a, layer_b):
            index = pad_of(*((xa, ya) if layer_a == "M9" else (xb, yb)))
            if index is not None:
                bump[index] += amps
        for key in ((layer_a, round(xa, 3), round(ya, 3)), (layer_b, round(xb, 3), round(yb, 3))):
            if key in tie:
                tie[key] += amps
    return bump, tie


def lane_share(die, boxes, x, y, radius, step=1.0):
    """Share of a disc's area inside the die that the lanes cover."""
    inside = covered = 0
    steps = int(radius / step)
    for i in range(-steps, steps + 1):
        for j in range(-steps, steps + 1):
            px, py = x + i * step, y + j * step
            if math.hypot(px - x, py - y) > radius or not (die[0] <= px <= die[2] and die[1] <= py <= die[3]):
                continue
            inside += 1
            covered += any(x0 <= px < x1 and y0 <= py < y1 for x0, y0, x1, y1 in boxes)
    return covered / inside if inside else 0.0


def spread_estimate(lane_boxes, lane_w, cells, power, sites, step=2.0):
    """Current of each bump if each lane drew its power evenly over its area, and the cells at their places."""
    load = [0.0] * len(sites)

    def nearest(x, y):
        return min(range(len(sites)), key=lambda index: (sites[index][0] - x) ** 2 + (sites[index][1] - y) ** 2)

    for x0, y0, x1, y1 in lane_boxes:
        columns, rows = max(1, round((x1 - x0) / step)), max(1, round((y1 - y0) / step))
        for i in range(columns):
            for j in range(rows):
                px = x0 + (i + 0.5) * (x1 - x0) / columns
                py = y0 + (j + 0.5) * (y1 - y0) / rows
                load[nearest(px, py)] += lane_w / (columns * rows)
    for name, watts in power.items():
        if watts > 0 and name in cells:
            load[nearest(*cells[name])] += watts
    return load


def report_rail(rail, run, layout, feed, args):
    sites, worst, counted = feed["sites"][rail], feed["worst"][rail], feed["counted"][rail]
    die, lanes, boxes, cells, power = layout["die"], layout["lanes"], layout["boxes"], layout["cells"], layout["power"]
    width, height = layout["size"]
    first = min(sites, key=lambda site: (site[1], site[0]))
    print(f"\n{rail}: {len(sites)} bumps, {counted} feed points, "
          f"first at ({first[0]:.3f}, {first[1]:.3f}) on the strap at x {first[2]:.3f}")

    # Worst point and the bumps around it
    x, y = worst["at"]
    print(f"  worst        {worst['pct']:.4f} %, {worst['mv']} mV at {worst['instance']} ({x:.3f}, {y:.3f})")

    def away(site):
        return math.hypot(site[0] - x, site[1] - y)

    order = sorted(range(len(sites)), key=lambda index: away(sites[index]))
    print("  nearest own  " + ", ".join(f"({sites[i][0]:.1f}, {sites[i][1]:.1f}) {away(sites[i]):.1f} um"
                                         for i in order[:3]))
    other = min(feed["sites"]["VSS" if rail == "VDD" else "VDD"], key=away)
    print(f"  nearest other ({other[0]:.1f}, {other[1]:.1f}) {away(other):.1f} um")
    print(f"  lanes within one pitch of it: {100 * lane_share(die, boxes, x, y, args.pitch):.0f}% of the area")

    # Each lane's current goes in at the centre of each of its supply shapes.
    ties = {}
    for (name, lx, ly, orient), box in zip(lanes, boxes):
        placed = []
        for layer, x1, y1, x2, y2 in layout["shapes"][rail]:
            cx, cy = place((x1 + x2) / 2, (y1 + y2) / 2, width, height, orient, (lx, ly))
            placed.append((cx, cy))
            if x2 - x1 > width / 2:
                kind = "strap middle"
            elif x1 <= NEAR or x2 >= width - NEAR:
                kind = "west end" if abs(cx - box[0]) < abs(cx - box[2]) else "east end"
            else:
                kind = "other"
            ties[(layer, round(cx, 3), round(cy, 3))] = (name, kind)
        if name == worst["instance"]:
            centroid = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))
            if math.hypot(centroid[0] - x, centroid[1] - y) < 0.01:
                print(f"  that place is the centroid of the {len(placed)} {rail} shapes of the lane's abstract")

    # Bump currents, as solved and as an even spread over the lanes would give them
    pads = [(strap, low, high) for _, _, strap, (low, high) in sites]
    bump, tie = currents(run / "ir" / f"{rail}.current.csv", pads, ties)
    fed = 1000 * sum(bump)
    drawn = feed["total_mw"] / args.volts
    if abs(fed - drawn) > 0.02 * drawn:
        fail(f"{rail}'s bumps feed {fed:.1f} mA in the current table, the run's power draws {drawn:.1f} mA")
    hottest = sorted(range(len(bump)), key=lambda index: -bump[index])[:3]
    print(f"  bump current {fed:.1f} mA in all, mean {fed / len(bump):.2f} mA, largest "
          + ", ".join(f"{1000 * bump[i]:.2f} mA at ({sites[i][0]:.1f}, {sites[i][1]:.1f})" for i in hottest))
    print(f"  nearest own bump to the worst point carries {1000 * bump[order[0]]:.2f} mA")
    lane_names = {lane[0] for lane in lanes}
    spread = spread_estimate(boxes, feed["lane_mw"] / 1000, cells,
                             {name: watts for name, watts in power.items() if name not in lane_names},
                             [(site[0], site[1]) for site in sites])
    spread = [1000 * watts / args.volts for watts in spread]
    print(f"  lanes spread over their area: largest bump {max(spread):.2f} mA, mean {sum(spread) / len(spread):.2f} mA")

    # A strap's middle can fall on an M7 landing, whose node then also passes other current, so the
    # middles get what the ends and other shapes leave of the lane's current.
    lane_amps = feed["lane_mw"] / 1000 / args.volts
    for name, *_ in lanes:
        if lane_amps <= 0:
            print(f"  {name:18} draws no current")
            continue
        split = {"west end": 0.0, "east end": 0.0, "other": 0.0}
        for key, amps in tie.items():
            if ties[key][0] == name and ties[key][1] in split:
                split[ties[key][1]] += amps
        middle = lane_amps - sum(split.values())
        extra = f", other shapes {100 * split['other'] / lane_amps:.0f}%" if split["other"] > 0.005 * lane_amps else ""
        print(f"  {name:18} {1000 * lane_amps:.2f} mA: west ends {100 * split['west end'] / lane_amps:.0f}%, "
              f"strap middles {100 * middle / lane_amps:.0f}%, east ends {100 * split['east end'] / lane_amps:.0f}%"
              + extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off output folder with report.json, ir/, power/ and layout/")
    parser.add_argument("--bumps", type=Path, required=True, help="the TOML whose power.sources the run was fed from")
    parser.add_argument("--lef", type=Path, required=True, help="the lane's abstract, as the run read it")
    parser.add_argument("--cell", default="tok_lane")
    parser.add_argument("--pitch", type=float, default=61.44, help="bump pitch in x and y, um")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    # Inputs, each checked against the run
    report, total_mw, lane_mw, worst, counted = report_figures(args.run)
    if sha256(args.lef) not in report.get("inputs", {}).values():
        fail(f"{args.lef} is not the abstract that {args.run / 'report.json'} read")
    points = feed_points(args.bumps)
    for rail in RAILS:
        if len(points[rail]) != counted[rail]:
            fail(f"{args.bumps} has {len(points[rail])} {rail} points, the run {counted[rail]}")
    die, lanes, cells = def_layout(args.run / "layout" / "final.def", args.cell)
    width, height, shapes = lef_supply(args.lef, args.cell)
    power = instance_power(args.run / "power" / "instances.tsv")
    sites, phase = checkerboard(points, args.pitch)

    boxes = []
    for name, x, y, orient in lanes:
        corners = [place(cx, cy, width, height, orient, (x, y)) for cx, cy in ((0, 0), (width, height))]
        boxes.append((min(c[0] for c in corners), min(c[1] for c in corners),
                      max(c[0] for c in corners), max(c[1] for c in corners)))
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    lane_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    south_west = min(sites["VDD"] + sites["VSS"], key=lambda site: (site[1], site[0]))

    print(f"run            {args.run}")
    print(f"die            {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {die_area:,.0f} um2")
    print(f"lanes          {len(lanes)} of {width:.3f} x {height:.3f} um, {100 * lane_area / die_area:.1f}% of the die")
    print(f"power          {total_mw:.2f} mW, each lane {lane_mw:.2f} mW")
    print(f"checkerboard   pitch {args.pitch} um, sites at x {phase[0]:.3f} and y {phase[1]:.3f} (mod pitch), "
          f"south-west site ({south_west[0]:.3f}, {south_west[1]:.3f}) "
          f"{'VDD' if south_west in sites['VDD'] else 'VSS'}")

    layout = {"die": die, "lanes": lanes, "boxes": boxes, "cells": cells, "power": power,
              "size": (width, height), "shapes": shapes}
    feed = {"sites": sites, "worst": worst, "counted": counted, "total_mw": total_mw, "lane_mw": lane_mw}
    for rail in RAILS:
        report_rail(rail, args.run, layout, feed, args)


if __name__ == "__main__":
    main()
