#!/usr/bin/env python3
"""Chain lengths of a stitched netlist, as a package for the scan shift bench."""

import argparse
import re
import sys
from pathlib import Path


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")


def last_match(path, pattern):
    found = None
    for line in read_text(path).splitlines():
        match = re.match(pattern, line)
        if match:
            found = match
    return found


def stitch_lengths(log):
    """Clock names and chain lengths from the last summary line of a stitch log"""
    found = last_match(log, r"chains on (\w+): ([\d ]+), on (\w+): (\d+)")
    if found is None:
        sys.exit(f"{log}: no line with the chain lengths")
    core_lengths = [int(word) for word in found.group(2).split()]
    return found.group(1), core_lengths, found.group(3), int(found.group(4))


def scan_flops(netlist_text):
    return len(re.findall(r"^\s*SDFH\w+\s", netlist_text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the scan stitch stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    core_clock, core_lengths, ring_clock, ring_length = stitch_lengths(args.log)
    lengths = core_lengths + [ring_length]

    # Every scan flop must sit on a chain, so the lengths add up to the flop count
    flops = scan_flops(read_text(args.netlist))
    if sum(lengths) != flops:
        sys.exit(f"chains hold {sum(lengths)} flops, the netlist has {flops}")

    chains = len(lengths)
    text = [
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CORE_CHAINS = {len(core_lengths)};",
        f"  localparam int CHAIN_LENGTH [{chains}] = '{{{', '.join(str(length) for length in lengths)}}};",
        "endpackage",
    ]
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"{len(core_lengths)} chains on {core_clock}: {' '.join(map(str, core_lengths))}, "
          f"1 on {ring_clock}: {ring_length}, {flops} flops")


if __name__ == "__main__":
    main()
