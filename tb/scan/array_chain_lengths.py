#!/usr/bin/env python3
"""Chain lengths of the stitched array, lanes and top segments, as a package for the array's scan bench."""

import argparse
import re
import sys
from pathlib import Path

from chain_lengths import last_match, read_text, scan_flops, stitch_lengths

LANE_CELL = "tok_lane"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


def top_segments(log):
    lanes = last_match(log, r"every chain passes (\d+) lanes")
    found = last_match(log, r"top segments on (\w+): ([\d ]+), on (\w+): (\d+)")
    if lanes is None or found is None:
        sys.exit(f"{log}: no lines with the lane count and the segment lengths")
    core_lengths = [int(word) for word in found.group(2).split()]
    return int(lanes.group(1)), found.group(1), core_lengths, found.group(3), int(found.group(4))


def nets_of(expression):
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",")]
    return [expression]


def odd_links(netlist_text):
    """Scan inputs of the top whose path back through repeaters holds an odd number of inverters"""
    repeaters = {}
    sinks = []
    for cell, name, body in INSTANCE.findall(netlist_text):
        pins = dict(PIN.findall(body))
        if set(pins) == {"A", "Y"}:
            repeaters[pins["Y"].strip()] = (pins["A"].strip(), cell.startswith(("INV", "CKINV")))
        elif cell.startswith("SDFH") and "SI" in pins:
            sinks.append((f"{name} SI", pins["SI"].strip()))
        elif cell == LANE_CELL and "scan_in" in pins:
            sinks.extend((f"{name} scan_in", net) for net in nets_of(pins["scan_in"]))
    aliases = {left: right for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist_text, re.M)}
    ports = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", netlist_text, re.M)
    if ports:
        sinks.extend((f"port scan_out[{bit}]", f"scan_out[{bit}]") for bit in range(int(ports.group(1)) + 1))

    odd = []
    for sink, net in sinks:
        inversions = 0
        for _ in range(256):
            if net in aliases:
                net = aliases[net]
            elif net in repeaters:
                net, inverting = repeaters[net]
                inversions += inverting
            else:
                break
        if inversions % 2:
            odd.append(f"{sink} ({inversions} inverters from {net})")
    return len(sinks), odd


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-log", required=True, help="log of the lane's scan stitch stage")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-log", required=True, help="log of the top's scan stitch stage")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane_clock, lane_core, lane_ring_clock, lane_ring = stitch_lengths(args.lane_log)
    lanes, top_clock, top_core, top_ring_clock, top_ring = top_segments(args.top_log)
    if (lane_clock, lane_ring_clock) != (top_clock, top_ring_clock) or len(lane_core) != len(top_core):
        sys.exit(f"the lane's chains ({len(lane_core)} on {lane_clock}, 1 on {lane_ring_clock}) do not match "
                 f"the top's segments ({len(top_core)} on {top_clock}, 1 on {top_ring_clock})")
    lane_lengths = lane_core + [lane_ring]
    segment_lengths = top_core + [top_ring]

    # Every scan flop of either level sits on exactly one chain
    lane_flops = scan_flops(read_text(args.lane_netlist))
    if sum(lane_lengths) != lane_flops:
        sys.exit(f"lane chains hold {sum(lane_lengths)} flops, the lane netlist has {lane_flops}")
    top_text = read_text(args.top_netlist)
    top_flops = scan_flops(top_text)
    if sum(segment_lengths) != top_flops:
        sys.exit(f"top segments hold {sum(segment_lengths)} flops, the top netlist has {top_flops}")
    instances = len(re.findall(rf"^\s*{LANE_CELL}\s+\S+\s*\(", top_text, re.M))
    if instances != lanes:
        sys.exit(f"the stitch passed {lanes} lanes, the top netlist has {instances}")
    lengths = [lanes * lane + segment for lane, segment in zip(lane_lengths, segment_lengths)]
    flops = lanes * lane_flops + top_flops
    if sum(lengths) != flops:
        sys.exit(f"chains hold {sum(lengths)} flops, the netlists have {flops}")

    # The bench expects one inversion per flop (SDFH has only QN), so a
    # scan connection must not pass an odd number of inverters.
    links, odd = odd_links(top_text)
    if odd:
        sys.exit(f"{len(odd)} of {links} scan connections of the top are inverted: " + ", ".join(odd[:8]))

    def array(values):
        return f"'{{{', '.join(str(value) for value in values)}}}"

    chains = len(lengths)
    text = [
        "package scan_array_pkg;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CORE_CHAINS = {len(top_core)};",
        f"  localparam int LANES = {lanes};",
        f"  localparam int LANE_LENGTH [{chains}] = {array(lane_lengths)};",
        f"  localparam int SEGMENT_LENGTH [{chains}] = {array(segment_lengths)};",
        f"  localparam int CHAIN_LENGTH [{chains}] = {array(lengths)};",
        "endpackage",
    ]
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"{len(top_core)} chains on {top_clock}: {' '.join(map(str, lengths[:-1]))}, "
          f"1 on {top_ring_clock}: {lengths[-1]}")
    print(f"{lanes} lanes of {lane_flops} and {top_flops} top flops: {flops} flops, "
          f"{links} top scan connections without inversion")


if __name__ == "__main__":
    main()
