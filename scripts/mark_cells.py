#!/usr/bin/env python3
"""Draw a ring around named cells in a picture that the placer's viewer saved of a DEF."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="regular expression on the component names")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the saved picture")
    parser.add_argument("picture")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pattern = re.compile(args.cells)
    places = []
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?PLACED \( (-?\d+) (-?\d+) \)", components, re.M):
        if pattern.search(name):
            places.append((int(x), int(y)))
    if not places:
        sys.exit(f"no cell matches {args.cells}")

    # The viewer centres the die in the picture, with the same margin on every side.
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    die_width = (die[2] - die[0]) / units / args.resolution
    die_height = (die[3] - die[1]) / units / args.resolution
    margin_x = (width - die_width) / 2
    margin_y = (height - die_height) / 2
    radius = max(width, height) / 150
    draw = []
    for x, y in places:
        column = margin_x + (x - die[0]) / units / args.resolution
        row = height - margin_y - (y - die[1]) / units / args.resolution
        draw += ["-draw", f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}"]
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "4", *draw,
                    args.out], check=True)
    print(f"{len(places)} cells marked")


if __name__ == "__main__":
    main()
