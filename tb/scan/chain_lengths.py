#!/usr/bin/env python3
"""Chain lengths of a stitched netlist, as a package for the scan shift bench."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the scan stitch stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = None
    for line in Path(args.log).read_text().splitlines():
        match = re.match(r"chains on (\w+): ([\d ]+), on (\w+): (\d+)", line)
        if match:
            found = match
    if found is None:
        sys.exit(f"{args.log}: no line with the chain lengths")
    core_lengths = [int(word) for word in found.group(2).split()]
    ring_length = int(found.group(4))
    lengths = core_lengths + [ring_length]

    # Every scan flop must sit on a chain, so the lengths add up to the flop count
    netlist = Path(args.netlist).read_text()
    flops = len(re.findall(r"^\s*SDFH\w+\s", netlist, re.M))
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
    print(f"{len(core_lengths)} chains on {found.group(1)}: {' '.join(map(str, core_lengths))}, "
          f"1 on {found.group(3)}: {ring_length}, {flops} flops")


if __name__ == "__main__":
    main()
