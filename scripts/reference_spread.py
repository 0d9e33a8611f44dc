#!/usr/bin/env python3
"""Registers near the mean clock arrival at SS or FF, and where they stand at FF, from the arrival files of
scripts/handoff_readback.tcl (ARRIVALS=) at both corners."""

import argparse
import re
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected pin, mid, early and late arrival: {line!r}")
            arrivals[fields[0]] = tuple(float(value) for value in fields[1:])
    if not arrivals:
        sys.exit(f"{path}: no register arrivals")
    return arrivals


def branch(pin):
    if re.match(r"g_stream\[\d+\]\.u_in_stage\.(held_beat|lane_tdata|lane_tuser|lane_tlast)", pin):
        return "input stages, port registers"
    if pin.startswith("g_stream"):
        return "input stages, other"
    if "merge" in pin:
        return "merges"
    if "slice" in pin:
        return "output slices"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--window", type=float, default=5.0, help="ps around the mean")
    args = parser.parse_args()

    slow, fast = load(args.ss), load(args.ff)
    if set(slow) != set(fast):
        sys.exit("the two corners list different registers")
    slow_mean = statistics.mean(value[0] for value in slow.values())
    fast_mean = statistics.mean(value[0] for value in fast.values())
    ratio = fast_mean / slow_mean
    print(f"{len(slow)} registers; mean arrival {slow_mean:.1f} ps at SS, {fast_mean:.1f} ps at FF, ratio {ratio:.4f}")

    print(f"{'branch':32s} {'count':>6s} {'SS':>13s} {'FF':>13s} {'FF/SS vs mean':>15s}")
    groups = {}
    for pin in slow:
        groups.setdefault(branch(pin), []).append(pin)
    for name, pins in sorted(groups.items()):
        offsets = [fast[pin][0] / slow[pin][0] / ratio - 1 for pin in pins]
        print(f"{name:32s} {len(pins):6d} {min(slow[p][0] for p in pins):6.1f}-{max(slow[p][0] for p in pins):6.1f}"
              f" {min(fast[p][0] for p in pins):6.1f}-{max(fast[p][0] for p in pins):6.1f}"
              f" {100 * min(offsets):+6.1f}..{100 * max(offsets):+5.1f}%")

    near_slow = [pin for pin in slow if abs(slow[pin][0] - slow_mean) <= args.window]
    near_fast = [pin for pin in fast if abs(fast[pin][0] - fast_mean) <= args.window]
    for label, pins, arrivals, mean in (("SS", near_slow, slow, slow_mean), ("FF", near_fast, fast, fast_mean)):
        # With no register inside the window, a timer takes the one nearest the mean
        if not pins:
            nearest = min(arrivals, key=lambda pin: abs(arrivals[pin][0] - mean))
            pins.append(nearest)
            print(f"no register within {args.window} ps of the mean at {label}; nearest {nearest} "
                  f"{arrivals[nearest][0] - mean:+.1f} ps")
        offsets = [fast[pin][0] - fast_mean for pin in pins]
        print(f"near the mean at {label}: {len(pins)} registers, at FF {min(offsets):+.1f} to {max(offsets):+.1f} ps")
    candidates = set(near_slow) | set(near_fast)
    earliest = min(candidates, key=lambda pin: fast[pin][1])
    latest = max(candidates, key=lambda pin: fast[pin][1])
    print(f"earliest at FF (early arrival): {earliest} {fast[earliest][1]:.1f} ps")
    print(f"latest at FF (early arrival): {latest} {fast[latest][1]:.1f} ps")


if __name__ == "__main__":
    main()
