#!/usr/bin/env python3
"""Loads and capacitances of a block's input pins in two versions: the cells on each input's net, from the
DEFs, and the input pin capacitance of each Liberty view."""

import argparse
import re
import sys
from pathlib import Path


def input_caps(path):
    """{pin: capacitance} of every input pin, bus bits included, of a Liberty file"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    caps = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^\s*\}', text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"direction\s*:\s*input\s*;", body):
            continue
        found = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", body, re.M)
        if found is None:
            sys.exit(f"{path}: input pin {name} has no capacitance")
        caps[name] = float(found.group(1))
    if not caps:
        sys.exit(f"{path}: no input pin found")
    return caps


def input_loads(path):
    """{input pin: sorted connections of its net} from a DEF"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    pins = text[text.index("\nPINS "):text.index("END PINS")]
    inputs = set(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION INPUT", pins, re.M))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    loads = {}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        head = block.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ports = [pin for cell, pin in connections if cell == "PIN" and pin in inputs]
        for port in ports:
            loads[port] = sorted(f"{cell}/{pin}" for cell, pin in connections if cell != "PIN")
    if len(loads) != len(inputs):
        sys.exit(f"{path}: {len(inputs)} input pins, {len(loads)} of them on nets")
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--defs", nargs=2, required=True, metavar=("RELEASED", "CHANGED"))
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("RELEASED", "CHANGED"),
                        help="a pair of Liberty views, once for each corner")
    args = parser.parse_args()

    status = 0
    reference = input_loads(args.defs[0])
    candidate = input_loads(args.defs[1])
    moved = [pin for pin in sorted(reference) if candidate.get(pin) != reference[pin]]
    for pin in moved:
        print(f"MISS  {pin}: its net's cells changed")
    print(f"{len(reference)} input nets, {len(moved)} with other cells: " + ("fail" if moved else "pass"))
    status |= 1 if moved else 0
    for released, changed in args.libs:
        status |= compare_caps(released, changed)
    return status


def compare_caps(released, changed):
    reference = input_caps(released)
    candidate = input_caps(changed)
    misses = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate or name not in reference:
            misses.append(f"{name}: in one view only")
        elif candidate[name] != reference[name]:
            misses.append(f"{name}: {reference[name]} fF, now {candidate[name]} fF")
    worst = max((abs(candidate[name] - reference[name]), name) for name in reference if name in candidate)
    for miss in misses[:10]:
        print(f"MISS  {miss}")
    print(f"{Path(changed).name}: {len(reference)} input pins, {len(misses)} differ, the most {worst[0]:.4f} fF "
          f"at {worst[1]}: " + ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
