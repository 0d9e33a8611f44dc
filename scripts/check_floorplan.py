#!/usr/bin/env python3
"""Hold the placed lane and array to their floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# The floorplan sizes the lane from the netlist. Snapping the width to a
# whole site and estimating the taps ahead of tapcell move the result by
# well under 0.1 point, so anything beyond half a point means the floorplan
# no longer matches the netlist it was sized from.
UTILIZATION_TOLERANCE = 0.5

# Lane origins in the array snap down to a 0.192 um grid, so each gap may come
# out up to one step narrower than asked for, never wider.
GAP_STEP = 0.192

METALS = [f"M{index}" for index in range(1, 10)]

# Cells that a gap holds without holding logic
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Derivative B's keep-out stands at least this far (um) from every channel,
# unless the array's settings give KEEPOUT_CHANNEL_GUARD.
KEEPOUT_GUARD = 4.0


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, what, detail=""):
        print(f"{'ok  ' if ok else 'MISS'}  {what}" + (f": {detail}" if detail else ""))
        if not ok:
            self.misses += 1


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    """Size and pin directions of every macro in the files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "layers": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                macros[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "LAYER":
                macros[name]["layers"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    design["rows"] = [
        (float(x) / scale, float(y) / scale, int(count) * float(step) / scale, name)
        for name, x, y, count, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    ]

    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"- (\S+) (\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[found.group(1)] = {
            "master": found.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "location_dbu": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[found.group(1)] = {
            "net": found.group(2),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }
    design["pins"] = pins

    blockages = []
    for entry in section("BLOCKAGES").split(";"):
        found = re.search(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            kind = found.group(2) or "PLACEMENT"
            partial = "PARTIAL" in found.group(3)
            box = tuple(int(found.group(index)) / scale for index in range(4, 8))
            blockages.append((kind, partial, box))
    design["blockages"] = blockages

    vias = {}
    for entry in section("VIAS").split(";"):
        found = re.search(r"- (\S+)", entry)
        if not found:
            continue
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if layers:
            vias[found.group(1)] = [layers.group(1), layers.group(2)]
        else:
            vias[found.group(1)] = sorted(set(re.findall(r"RECT (M\d)", entry)))
    design["vias"] = vias

    shapes = []
    for entry in section("SPECIALNETS").split(";"):
        for layer, width, points, via in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)(\S+)?", entry):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            resolved = []
            for x, y in coords:
                last = resolved[-1] if resolved else (0, 0)
                resolved.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            half = int(width) / 2
            xs = [point[0] for point in resolved]
            ys = [point[1] for point in resolved]
            if len(resolved) > 1:
                shapes.append((layer, ((min(xs) - half) / scale, (min(ys) - half) / scale,
                                       (max(xs) + half) / scale, (max(ys) + half) / scale)))
            if via and not via.startswith("("):
                x, y = resolved[-1]
                for via_layer in vias.get(via, [layer]):
                    shapes.append((via_layer, ((x - 500) / scale, (y - 500) / scale,
                                               (x + 500) / scale, (y + 500) / scale)))
    design["special_shapes"] = shapes

    nets = {}
    for entry in section("NETS").split(";\n"):
        found = re.search(r"- (\S+)", entry)
        if not found:
            continue
        nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    design["nets"] = nets
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section("NETS")))
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(component, macros):
    width, height = macros.get(component["master"], {"size": (0.0, 0.0)})["size"]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edge_of(pin, die):
    x, y = pin["location"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_layers(report, level, design, settings, limit, lef_macro=None):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top == limit, f"{level}: top routing layer in the settings", f"{top}, must be {limit}")
    highest = METALS.index(limit)
    used = {pin["layer"] for pin in design["pins"].values() if pin["use"] == "SIGNAL" and pin["layer"]}
    used |= design["routed_layers"]
    above = sorted(layer for layer in used if layer in METALS and METALS.index(layer) > highest)
    report.check(not above, f"{level}: signal pins and wires on {limit} or below", " ".join(above) or "")
    if lef_macro is not None:
        above = sorted(layer for layer in lef_macro["layers"] if layer in METALS and METALS.index(layer) > highest)
        report.check(not above, f"{level}: abstract LEF on {limit} or below", " ".join(above) or "")


def check_orientation(report, level, design, macros):
    blocks = {name: part for name, part in design["components"].items()
              if macros.get(part["master"], {}).get("block")}
    turned = sorted(f"{name} {part['orient']}" for name, part in blocks.items() if part["orient"] != "N")
    report.check(blocks and not turned, f"{level}: {len(blocks)} macros R0", ", ".join(turned))
    check_grid(report, level, design, blocks)
    return blocks


def check_grid(report, level, design, blocks):
    off_grid = sorted(name for name, part in blocks.items()
                      if part["location_dbu"] is None or any(value % (design["units"] // 1000) for value in part["location_dbu"]))
    report.check(not off_grid, f"{level}: macros on the 1 nm manufacturing grid", ", ".join(off_grid))


def trace_clock(design, macros, net, drivers):
    """Name of the port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "PIN":
            return pin
        master = macros.get(design["components"][instance]["master"], {})
        inputs = [name for name, direction in master.get("pins", {}).items() if direction == "INPUT"]
        chosen = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        if chosen is None:
            return None
        net = design["pin_nets"].get((instance, chosen))
    return None


def check_chains(report, design, macros, settings):
    pin_nets = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            pin_nets[(instance, pin)] = net
            master = macros.get(design["components"].get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    design["pin_nets"] = pin_nets

    flops = {name for name, part in design["components"].items() if part["master"].startswith("SDFH")}
    chains = int(settings.get("SCAN_CORE_CHAINS", "8")) + 1
    core_clock = settings.get("SCAN_CORE_CLOCK", "clk")
    ring_clock = settings.get("SCAN_RING_CLOCK", "ring_clk")
    on_chain = set()
    lengths = []
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        clocks = set()
        end = None
        while net is not None and len(members) <= len(flops):
            if ("PIN", f"scan_out[{chain}]") in loads[net]:
                end = net
                break
            # Repair may put buffers or inverters on a scan hop, shared with the
            # flop's functional loads, so the next SI is searched through them.
            step, reached_out, frontier, seen = [], False, [net], {net}
            while frontier and len(seen) < 64:
                current = frontier.pop()
                for instance, pin in loads[current]:
                    if instance == "PIN":
                        reached_out = reached_out or pin == f"scan_out[{chain}]"
                    elif pin == "SI" and instance in flops:
                        step.append(instance)
                    else:
                        master = macros.get(design["components"][instance]["master"], {})
                        directions = list(master.get("pins", {}).values())
                        if directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1:
                            output = [name for name, kind in master["pins"].items() if kind == "OUTPUT"][0]
                            following = pin_nets.get((instance, output))
                            if following and following not in seen:
                                seen.add(following)
                                frontier.append(following)
            if reached_out and not step:
                end = net
                break
            if len(step) != 1:
                break
            members.append(step[0])
            clocks.add(trace_clock(design, macros, pin_nets.get((step[0], "CLK")), drivers))
            net = pin_nets.get((step[0], "QN"))
        want = ring_clock if chain == chains - 1 else core_clock
        report.check(end is not None and members, f"lane: chain {chain} runs scan_in[{chain}] to scan_out[{chain}]",
                     f"{len(members)} flops")
        report.check(clocks == {want}, f"lane: chain {chain} on {want} only", " ".join(sorted(map(str, clocks))))
        if members:
            last = members[-1]
            source = drivers.get(pin_nets.get((last, "D")))
            while source and source[0] != "PIN" and source[0] not in flops:
                master = macros.get(design["components"][source[0]]["master"], {})
                inputs = [name for name, direction in master.get("pins", {}).items() if direction == "INPUT"]
                source = drivers.get(pin_nets.get((source[0], inputs[0]))) if len(inputs) == 1 else None
            crossing = bool(source and source[0] in flops and
                            trace_clock(design, macros, pin_nets.get((source[0], "CLK")), drivers) != want)
            report.check(not crossing, f"lane: chain {chain} does not end on a synchronizer's first stage", last)
        on_chain.update(members)
        lengths.append(len(members))
    core = lengths[:-1]
    report.check(core and max(core) - min(core) <= 1, "lane: core chains balanced within one flop",
                 " ".join(map(str, core)))
    report.check(on_chain == flops, "lane: every scan flop on a chain", f"{len(on_chain)} of {len(flops)}")


def check_corner_rams(report, blocks, die, macros):
    """Derivative B: input RAMs at the west end, output RAMs at the east end, each group against both the
    north and the south edge."""
    edges = {}
    for name, part in blocks.items():
        box = component_box(part, macros)
        if die[3] - box[3] < 0.27:
            edges[name] = "north"
        elif box[1] - die[1] < 0.27:
            edges[name] = "south"
    loose = sorted(name for name in blocks if name not in edges)
    report.check(not loose, "lane: RAMs flush with the north or the south edge", ", ".join(loose))
    middle = (die[0] + die[2]) / 2
    wrong = []
    for group, west in (("input", True), ("output", False)):
        members = [name for name in blocks if name.startswith("u_in_fifo") == west]
        if {edges.get(name) for name in members} != {"north", "south"}:
            wrong.append(f"{group} RAMs not against both edges")
        wrong.extend(name for name in members
                     if (component_box(blocks[name], macros)[2] <= middle) != west)
    report.check(not wrong, "lane: input RAMs at the west corners, output RAMs at the east corners",
                 ", ".join(wrong[:8]))


def check_edge_shares(report, design, settings):
    """Derivative B: edge pins on M6 alone, the inputs in the north share of the west edge and the results
    and ring in the south share of the east edge."""
    die = design["die"]
    height = die[3] - die[1]
    inset = float(settings["PIN_EDGE_INSET"])
    west = (die[3] - float(settings["WEST_PIN_SHARE"]) * height, die[3] - inset)
    east = (die[1] + inset, die[1] + float(settings["EAST_PIN_SHARE"]) * height)
    off_layer, outside = [], []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["location"] is None:
            continue
        side = edge_of(pin, die)
        if side not in ("west", "east"):
            continue
        if pin["layer"] != "M6":
            off_layer.append(f"{name} {pin['layer']}")
        low, high = west if side == "west" else east
        if not low <= pin["location"][1] <= high:
            outside.append(name)
    report.check(not off_layer, "lane: west and east pins on M6 only", " ".join(off_layer[:8]))
    report.check(not outside, f"lane: inputs in the north {settings['WEST_PIN_SHARE']} of the west edge, "
                 f"results and ring in the south {settings['EAST_PIN_SHARE']} of the east edge", " ".join(outside[:8]))


def check_lane(report, folder, settings, macros, derivative=None):
    """Checks the lane and gives its clk pin's x for derivative B's array."""
    lane_clock = None
    floorplan = read_def(folder / "2_1_floorplan.def")
    placed = read_def(folder / "3_3_place.def")
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"lane {width:.3f} x {height:.3f} um")

    area = 0.0
    for part in floorplan["components"].values():
        master = macros.get(part["master"])
        if master is None:
            report.check(False, f"lane: LEF for {part['master']}")
            return
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / (width * height)
    target = float(settings["CORE_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"lane: floorplan utilization {target:.0f}% within {UTILIZATION_TOLERANCE} point",
                 f"{utilization:.2f}% (cells, taps and RAMs over the core)")

    blocks = check_orientation(report, "lane", placed, macros)
    if derivative == "b":
        check_corner_rams(report, blocks, die, macros)
    else:
        flush = [name for name, part in blocks.items()
                 if die[3] - component_box(part, macros)[3] >= 0.27]
        report.check(not flush, "lane: RAMs flush with the north edge", ", ".join(flush))

    sides = {"in_": "west", "val_": "east", "off_": "east", "ring_in_": "east", "ring_out_": "east",
             "clk": "south", "rst_n": "south", "ring_clk": "south", "ring_rst_n": "south", "scan_": "south"}
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        prefix = max((key for key in sides if name == key or (key.endswith("_") and name.startswith(key))),
                     key=len, default=None)
        if prefix is None or pin["location"] is None or edge_of(pin, die) != sides[prefix]:
            wrong.append(name)
    report.check(not wrong, "lane: pins on their sides", " ".join(wrong[:8]))
    clock = placed["pins"]["clk"]["location"]
    report.check(abs(clock[0] - width / 2) <= 1.0, "lane: clk at the middle of the south edge", f"x {clock[0]:.3f}")
    if derivative == "b":
        check_edge_shares(report, placed, settings)
        lane_clock = clock[0]

    check_layers(report, "lane", placed, settings, "M6", macros.get("tok_lane"))
    supply_above = sorted({layer for layer, _ in placed["special_shapes"] if layer in METALS[6:]})
    report.check(not supply_above, "lane: power grid on M6 or below", " ".join(supply_above))
    check_chains(report, placed, macros, settings)
    return lane_clock


def check_top(report, folder, settings, macros):
    placed = read_def(folder / "3_3_place.def")
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"array {width:.3f} x {height:.3f} um")

    blocks = check_orientation(report, "array", placed, macros)
    lanes = {name: component_box(part, macros) for name, part in blocks.items()
             if part["master"] == settings["LANE_CELL"]}
    columns = sorted({box[0] for box in lanes.values()})
    rows = sorted({box[1] for box in lanes.values()})
    # Six to eight lanes: the west column is always full, and the east column
    # loses its top rows first.
    east_rows = sorted(box[1] for box in lanes.values() if len(columns) == 2 and box[0] == columns[1])
    report.check(6 <= len(lanes) <= 8 and len(columns) == 2 and len(rows) == 4 and east_rows == rows[:len(east_rows)],
                 "array: lanes in two columns and four rows, the east column filled from row 0",
                 f"{len(lanes)} lanes, {len(columns)} columns, {len(rows)} rows")
    if len(columns) != 2 or len(rows) != 4:
        return
    lane_width, lane_height = macros[settings["LANE_CELL"]]["size"]

    channel = float(settings["LANE_CHANNEL"])
    band = float(settings["LANE_BAND"])
    gaps = {
        "west strip": columns[0] - die[0],
        "middle channel": columns[1] - columns[0] - lane_width,
        "east strip": die[2] - columns[1] - lane_width,
        "south strip": rows[0] - die[1],
        "channel rows 0-1": rows[1] - rows[0] - lane_height,
        "channel rows 2-3": rows[3] - rows[2] - lane_height,
        "north strip": die[3] - rows[3] - lane_height,
    }
    for name, gap in gaps.items():
        report.check(channel - GAP_STEP < gap <= channel + 1e-6, f"array: {name} at most {channel:g} um", f"{gap:.3f}")
    gap = rows[2] - rows[1] - lane_height
    report.check(band - GAP_STEP < gap <= band + 1e-6, f"array: band rows 1-2 {band:g} um", f"{gap:.3f}")

    keepout = check_keepout(report, placed, settings, macros)
    if keepout is None:
        return

    lane_rows = [(row, row + lane_height) for row in rows]
    check_array_pins(report, placed, settings, lambda stream: lane_rows[stream % 4])


def check_keepout(report, placed, settings, macros):
    """The keep-out's blockages and what may not stand in it; its box, or None where there is none."""
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = float(settings["KEEPOUT_SIZE"])
    centre = (float(settings["KEEPOUT_X"]) * width, float(settings["KEEPOUT_Y"]) * height)
    hard = [box for kind, partial, box in placed["blockages"] if kind == "PLACEMENT" and not partial
            and abs(box[2] - box[0] - size) < 0.01 and abs(box[3] - box[1] - size) < 0.01]
    report.check(len(hard) == 1, "array: one hard placement blockage of the keep-out's size", f"{len(hard)}")
    if not hard:
        return None
    keepout = hard[0]
    middle = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    report.check(abs(middle[0] - centre[0]) <= 0.3 and abs(middle[1] - centre[1]) <= 0.3,
                 "array: keep-out centred at (0.35 W, 0.5 H)",
                 f"({middle[0]:.3f}, {middle[1]:.3f}) for ({centre[0]:.3f}, {centre[1]:.3f})")
    covered = {kind for kind, partial, box in placed["blockages"]
               if kind in METALS and box[0] <= keepout[0] and box[1] <= keepout[1]
               and box[2] >= keepout[2] and box[3] >= keepout[3]}
    missing = [layer for layer in METALS[:5] if layer not in covered]
    report.check(not missing, "array: keep-out has routing blockages on M1 to M5", " ".join(missing))
    inside = [name for name, part in placed["components"].items()
              if part["location"] is not None and overlaps(component_box(part, macros), keepout)]
    report.check(not inside, "array: no cell in the keep-out", " ".join(inside[:8]))
    metal = sorted({layer for layer, box in placed["special_shapes"] if layer in METALS[:5] and overlaps(box, keepout)})
    report.check(not metal, "array: no M1 to M5 shape in the keep-out", " ".join(metal))
    return keepout


def check_array_pins(report, placed, settings, stream_rows, clock_at=None):
    """Streams on the west edge beside the row of their lane, results and ring on the east edge around
    mid-height, the rest on the south edge; clk at the middle of the south edge, or at (name, x)."""
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    half_span = float(settings["RESULT_PIN_SPAN"]) / 2
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["location"] is None:
            wrong.append(name)
            continue
        side = edge_of(pin, die)
        stream = re.match(r"in(\d+)_", name)
        if stream:
            bottom, top = stream_rows(int(stream.group(1)))
            good = side == "west" and bottom <= pin["location"][1] <= top
        elif re.match(r"(val_|off_|ring_)", name):
            good = side == "east" and abs(pin["location"][1] - height / 2) <= half_span
        else:
            good = side == "south"
        if not good:
            wrong.append(name)
    report.check(not wrong, "array: pins on their sides, streams beside their rows", " ".join(wrong[:8]))
    clock = placed["pins"]["clk"]["location"]
    where, x = clock_at or ("at the middle of the south edge", width / 2)
    if clock is None:
        report.check(False, f"array: clk {where}", "not placed")
    else:
        report.check(abs(clock[0] - x) <= 1.0, f"array: clk {where}", f"x {clock[0]:.3f}")
    check_layers(report, "array", placed, settings, "M7")


def span_distance(box, low, high, axis):
    """Distance from a box to a band of the die along one axis, negative where they overlap."""
    first, last = box[axis], box[axis + 2]
    if last <= low:
        return low - last
    if first >= high:
        return first - high
    return -(min(high, last) - max(low, first))


def check_top_b(report, path, settings, macros, lane_clock=None):
    """Derivative B's array: columns and rows of lanes, row 0 mirrored, the band between the rows, and the
    keep-out inside column 0's part of the band, clear of every channel. A gap between the lanes and the
    west edge that is wider than a channel is the top's west area."""
    placed = read_def(path)
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"array {width:.3f} x {height:.3f} um ({path})")

    blocks = {name: part for name, part in placed["components"].items()
              if macros.get(part["master"], {}).get("block")}
    check_grid(report, "array", placed, blocks)
    column_count = int(settings["LANE_COLUMNS"])
    row_count = int(settings["LANE_ROWS"])
    lanes = {}
    for name, part in blocks.items():
        found = re.match(r"g_lane\\?\[(\d+)\\?\]", name)
        if part["master"] == settings["LANE_CELL"] and found and part["location"] is not None:
            lanes[int(found.group(1))] = (name, part, component_box(part, macros))
    columns = sorted({round(box[0], 3) for _, _, box in lanes.values()})
    rows = sorted({round(box[1], 3) for _, _, box in lanes.values()})
    if len(columns) != column_count or len(rows) != row_count:
        report.check(False, f"array: lanes in {column_count} columns and {row_count} rows",
                     f"{len(lanes)} lanes, {len(columns)} columns, {len(rows)} rows")
        return
    astray = [f"lane {index}" for index, (_, _, box) in sorted(lanes.items())
              if (columns.index(round(box[0], 3)), rows.index(round(box[1], 3)))
              != (index % column_count, index // column_count)]
    report.check(len(lanes) == column_count * row_count and not astray,
                 f"array: lanes in {column_count} columns and {row_count} rows, lane k in column k % {column_count} "
                 f"of row k / {column_count}", f"{len(lanes)} lanes " + " ".join(astray))
    turned = [f"{name} {part['orient']}" for index, (name, part, _) in sorted(lanes.items())
              if part["orient"] != ("FS" if index < column_count else "N")]
    report.check(not turned, "array: row 0 mirrored (MX), the other rows R0", ", ".join(turned))
    lane_width, lane_height = macros[settings["LANE_CELL"]]["size"]

    # Gaps
    # A vertical gap runs the die's height and a horizontal one its width, and
    # the keep-out is measured against both kinds.
    channel = float(settings["LANE_CHANNEL"])
    band = float(settings["LANE_BAND"])
    band_row = row_count // 2 - 1
    vertical = {"west strip": (die[0], columns[0])}
    for column in range(1, column_count):
        vertical[f"channel C{column - 1}-{column}"] = (columns[column - 1] + lane_width, columns[column])
    vertical["east strip"] = (columns[-1] + lane_width, die[2])
    horizontal = {"south strip": (die[1], rows[0])}
    for row in range(1, row_count):
        if row - 1 != band_row:
            horizontal[f"channel R{row - 1}-{row}"] = (rows[row - 1] + lane_height, rows[row])
    horizontal["north strip"] = (rows[-1] + lane_height, die[3])

    west = columns[0] - die[0]
    west_area = west > channel + 1e-6
    if west_area:
        del vertical["west strip"]
    for name, (low, high) in list(vertical.items()) + list(horizontal.items()):
        gap = high - low
        report.check(channel - GAP_STEP < gap <= channel + 1e-6, f"array: {name} at most {channel:g} um", f"{gap:.3f}")
    gap = rows[band_row + 1] - rows[band_row] - lane_height
    report.check(band - GAP_STEP < gap <= band + 1e-6, f"array: band rows {band_row}-{band_row + 1} {band:g} um",
                 f"{gap:.3f}")

    keepout = check_keepout(report, placed, settings, macros)
    guard = float(settings.get("KEEPOUT_CHANNEL_GUARD", KEEPOUT_GUARD))

    # West area
    # Wider than a channel, the gap is no channel but the top's own region: it
    # must hold top logic, and the keep-out must force its width. The keep-out
    # stands at a fixed share of the die's width, so each micron of west area
    # moves C0-1 east by one micron and the keep-out by that share.
    if west_area:
        logic = [name for name, part in placed["components"].items()
                 if part["location"] is not None and not macros.get(part["master"], {}).get("block")
                 and not PHYSICAL_ONLY.match(part["master"])]
        boxes = {name: component_box(placed["components"][name], macros) for name in logic}
        inside = [name for name, box in boxes.items() if (box[0] + box[2]) / 2 < columns[0]]
        detail = f"{len(inside)} top cells (taps, fill and decap aside)"
        if not logic:
            detail += "; no top cell is placed in this DEF"
        report.check(bool(inside), f"array: west area {west:.3f} um, wider than a channel, holds top logic", detail)
        share = float(settings["KEEPOUT_X"])
        rest = width - west
        needed = (share * rest + float(settings["KEEPOUT_SIZE"]) / 2 + guard - lane_width) / (1 - share)
        needed = max(0.0, math.ceil(needed / GAP_STEP - 1e-9) * GAP_STEP)
        report.check(needed - 1e-6 <= west <= needed + channel + 1e-6,
                     f"array: west area {west:.3f} um, its width forced by the keep-out",
                     f"at least {needed:.3f} um puts the keep-out {guard:g} um west of C0-1; "
                     f"more than a channel beyond that would be free width")

    if keepout is None:
        return
    low, high = rows[band_row] + lane_height, rows[band_row + 1]
    in_band = keepout[1] >= low - 1e-6 and keepout[3] <= high + 1e-6
    in_column = keepout[0] >= columns[0] - 1e-6 and keepout[2] <= columns[0] + lane_width + 1e-6
    report.check(in_band and in_column, "array: keep-out inside column 0's part of the band",
                 "({:.3f} {:.3f}) to ({:.3f} {:.3f})".format(*keepout))
    distances = {name: span_distance(keepout, low, high, 0) for name, (low, high) in vertical.items()}
    distances.update({name: span_distance(keepout, low, high, 1) for name, (low, high) in horizontal.items()})
    nearest = min(distances, key=distances.get)
    distance = distances[nearest]
    report.check(distance >= guard - 1e-6, f"array: keep-out {guard:g} um or more from every channel",
                 f"{distance:.3f} um from {nearest}" if distance >= 0 else f"over {nearest} by {-distance:.3f} um")

    # clk enters under the middle column's lane clock pins, for a trunk over that column.
    middle = columns[column_count // 2] + (lane_clock if lane_clock is not None else lane_width / 2)
    check_array_pins(report, placed, settings,
                     lambda stream: (rows[stream // column_count], rows[stream // column_count] + lane_height),
                     (f"under the middle column's lane clock pins (x {middle:.3f})", middle))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=Path, required=True, help="lane results folder")
    parser.add_argument("--top", type=Path, required=True, help="array results folder")
    parser.add_argument("--lane-config", type=Path, required=True)
    parser.add_argument("--top-config", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="cell and block LEFs, the lane's abstract among them")
    parser.add_argument("--derivative", choices=["b"], help="the derivative's floorplan rules in place of the release's")
    parser.add_argument("--top-def", type=Path, help="the array's DEF, where not the placed one in its folder")
    args = parser.parse_args()

    macros = read_lef(args.lef)

    report = Report()
    try:
        lane_clock = check_lane(report, args.lane, read_config(args.lane_config), macros, args.derivative)
        if args.derivative == "b":
            check_top_b(report, args.top_def or args.top / "3_3_place.def", read_config(args.top_config), macros,
                        lane_clock)
        else:
            check_top(report, args.top, read_config(args.top_config), macros)
    except (OSError, KeyError) as fault:
        report.check(False, "inputs readable", str(fault))
    print(f"{report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
