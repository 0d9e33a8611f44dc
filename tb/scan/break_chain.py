#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan connection cut or two swapped."""

import argparse
import re
import sys
from pathlib import Path

SHIFT_IN = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", type=int, metavar="FLOP", help="tie the SI of the n-th scan flop low")
    group.add_argument("--swap", type=int, nargs=2, metavar="FLOP", help="exchange the SI nets of two scan flops")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances = list(re.finditer(r"^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    picked = [args.cut] if args.cut is not None else args.swap
    for index in picked:
        if not 0 <= index < len(instances):
            sys.exit(f"flop {index} is out of range, the netlist has {len(instances)} scan flops")

    nets = {}
    for index in picked:
        found = SHIFT_IN.search(instances[index].group(3))
        if found is None:
            sys.exit(f"{instances[index].group(2)} has no SI connection")
        nets[index] = found.group(1)

    if args.cut is not None:
        new_nets = {args.cut: "1'b0"}
    else:
        first, second = args.swap
        new_nets = {first: nets[second], second: nets[first]}

    # Replace from the end so that earlier offsets stay valid
    for index in sorted(new_nets, reverse=True):
        instance = instances[index]
        body = SHIFT_IN.sub(lambda match: f".SI({new_nets[index]})", instance.group(3), count=1)
        text = text[:instance.start(3)] + body + text[instance.end(3):]
        print(f"{instance.group(2)}: SI {nets[index]} -> {new_nets[index]}")

    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
