#!/usr/bin/env python3
"""Open the abstract's obstructions around the signal pins on the block's edges."""

import argparse
import re
from pathlib import Path


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def gaps(low, high, holes):
    """The parts of [low, high] outside the holes."""
    parts = []
    start = low
    for hole_low, hole_high in merged(holes):
        if hole_low > start:
            parts.append((start, min(hole_low, high)))
        start = max(start, hole_high)
    if start < high:
        parts.append((start, high))
    return [part for part in parts if part[1] > part[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract LEF, rewritten in place")
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF, for the layers' pitch and width")
    # The array's wires meet these pins next to the lane's wide metal, where M4 to M6 ask
    # 0.072 um of spacing. Windows of 0.05 um left the top's router thousands of markers.
    parser.add_argument("--clearance", type=float, default=0.08,
                        help="um of open metal left around each pin and beyond its inner end")
    args = parser.parse_args()
    text = args.lef.read_text()
    tracks = {}
    for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1$", args.tech.read_text(), re.S | re.M):
        pitch = re.search(r"^\s*PITCH (\S+)", body, re.M)
        wire = re.search(r"^\s*WIDTH (\S+) ;", body, re.M)
        if "TYPE ROUTING" in body and pitch and wire:
            tracks[layer] = (float(pitch.group(1)), float(wire.group(1)))
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

    # Signal pins on the routing layers
    pins = {}
    for block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = block
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                pins.setdefault(layer, []).append(tuple(float(value) for value in rect))

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    clearance = args.clearance
    opened = 0
    barred = 0

    def layer_rects(match):
        nonlocal opened, barred
        layer = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        if layer not in pins:
            return match.group(0)

        # Windows by edge: (low, high) along the edge and the depth into the block. The
        # obstruction may reach past the die, so the edge is judged by the die.
        windows = {"south": [], "north": [], "west": [], "east": []}
        for px0, py0, px1, py1 in pins[layer]:
            if py0 <= 1e-6:
                windows["south"].append((px0 - clearance, px1 + clearance, py1 + clearance - y0))
            elif py1 >= height - 1e-6:
                windows["north"].append((px0 - clearance, px1 + clearance, y1 - py0 + clearance))
            elif px0 <= 1e-6:
                windows["west"].append((py0 - clearance, py1 + clearance, px1 + clearance - x0))
            elif px1 >= width - 1e-6:
                windows["east"].append((py0 - clearance, py1 + clearance, x1 - px0 + clearance))
        depth = {edge: max((window[2] for window in found), default=0.0) for edge, found in windows.items()}
        opened += sum(len(found) for found in windows.values())

        # Edge strips with the windows cut out, and the rest whole
        rects = []
        spans = {edge: [(low, high) for low, high, _ in found] for edge, found in windows.items()}
        if depth["south"]:
            rects += [(low, y0, high, y0 + depth["south"]) for low, high in gaps(x0, x1, spans["south"])]
        if depth["north"]:
            rects += [(low, y1 - depth["north"], high, y1) for low, high in gaps(x0, x1, spans["north"])]
        inner_y0 = y0 + depth["south"]
        inner_y1 = y1 - depth["north"]
        if depth["west"]:
            rects += [(x0, low, x0 + depth["west"], high) for low, high in gaps(inner_y0, inner_y1, spans["west"])]
        if depth["east"]:
            rects += [(x1 - depth["east"], low, x1, high) for low, high in gaps(inner_y0, inner_y1, spans["east"])]
        rects.append((x0 + depth["west"], inner_y0, x1 - depth["east"], inner_y1))

        # Tracks beside the pins
        # A window also opens the tracks beside its pin, where the lane's own vias can stand
        # a few nm inside the edge. Each of them is closed by a bar one wire wide, which the
        # array's wires on the pin's track keep at minimum spacing, not at wide-metal spacing.
        pitch, wire = tracks[layer]
        for edge, found in windows.items():
            pins_along = [(low + clearance, high - clearance) for low, high, _ in found]
            open_spans = merged([(low, high) for low, high, _ in found])
            centres = set()
            for pin_low, pin_high in pins_along:
                reach = (pin_high - pin_low) / 2 + clearance + wire
                steps = int(reach / pitch) + 1
                centres.update(round((pin_low + pin_high) / 2 + step * pitch, 4)
                               for step in range(-steps, steps + 1) if step)
            for centre in sorted(centres):
                low, high = centre - wire / 2, centre + wire / 2
                if not any(span_low <= low and high <= span_high for span_low, span_high in open_spans):
                    continue
                if any(low < pin_high and high > pin_low for pin_low, pin_high in pins_along):
                    continue
                barred += 1
                if edge == "south":
                    rects.append((low, y0, high, y0 + depth[edge]))
                elif edge == "north":
                    rects.append((low, y1 - depth[edge], high, y1))
                elif edge == "west":
                    rects.append((x0, low, x0 + depth[edge], high))
                else:
                    rects.append((x1 - depth[edge], low, x1, high))
        lines = "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in rects)
        return f"    LAYER {layer} ;\n{lines}"

    body = re.sub(r"    LAYER (\S+) ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n", layer_rects, obstruction.group(1))
    args.lef.write_text(text[:obstruction.start(1)] + body + text[obstruction.end(1):])
    print(f"{args.lef}: {opened} pin windows opened in the obstructions, {barred} tracks beside the pins closed")


if __name__ == "__main__":
    main()
