#!/usr/bin/env python3
"""Compares the parasitics of two SPEF files net by net: total capacitance, coupling to each other net, and
resistance. Port nets are counted apart."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_spef(path):
    """{net: (total, {other net: coupling}, resistance)}, {port: direction}, {net: [node x y]} in pF and ohm"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[text.index("*NAME_MAP"):text.index("*PORTS")], re.M))
    ports = dict(re.findall(r"^(\*\d+|\S+) ([IOB])\b", text[text.index("*PORTS"):text.index("*D_NET")], re.M))
    ports = {names.get(port, port): direction for port, direction in ports.items()}

    def net_of(node):
        return names.get(node.split(":")[0], node.split(":")[0])

    nets = {}
    for block in text.split("*D_NET ")[1:]:
        head, _, body = block.partition("\n")
        net, total = head.split()[:2]
        net = names.get(net, net)
        coupling = defaultdict(float)
        resistance = 0.0
        section = None
        for line in body.splitlines():
            if line.startswith("*"):
                section = line.split()[0]
                continue
            fields = line.split()
            if section == "*CAP" and len(fields) == 4:
                first, second = net_of(fields[1]), net_of(fields[2])
                other = second if first == net else first
                coupling[other] += float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                resistance += float(fields[3])
        nets[net] = (float(total), dict(coupling), resistance)
    return nets, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--tolerance", type=float, default=0.0, help="fF below which a change is not counted")
    parser.add_argument("--show", type=int, default=10, help="changed port nets to list")
    parser.add_argument("--fail-on", choices=("any", "ports"), default="any",
                        help="fail on any changed net, or only on changed port nets")
    args = parser.parse_args()

    reference, ports = read_spef(args.reference)
    candidate, _ = read_spef(args.candidate)
    limit = args.tolerance * 1e-3
    only = sorted(set(reference) ^ set(candidate))
    changed = []
    for net in sorted(set(reference) & set(candidate)):
        before, after = reference[net], candidate[net]
        delta = after[0] - before[0]
        coupling = max((abs(after[1].get(other, 0.0) - before[1].get(other, 0.0)), other)
                       for other in set(before[1]) | set(after[1])) if before[1] or after[1] else (0.0, "")
        if abs(delta) > limit or coupling[0] > limit or abs(after[2] - before[2]) > 1e-6:
            changed.append((abs(delta), net, delta, coupling))
    port_changes = sorted((item for item in changed if item[1] in ports), reverse=True)
    inputs = [item for item in port_changes if ports[item[1]] == "I"]
    print(f"{len(reference)} nets, {len(only)} in one file only: {' '.join(only[:5])}")
    print(f"{len(changed)} nets differ, {len(port_changes)} of them port nets ({len(inputs)} inputs)")
    if changed:
        worst = max(changed)
        print(f"largest change of total capacitance: {worst[2] * 1e3:+.4f} fF on {worst[1]}")
    for _, net, delta, (coupling, other) in port_changes[:args.show]:
        print(f"  {net:24s} {ports[net]} total {delta * 1e3:+.4f} fF, coupling to {other or '-'} "
              f"changed by {coupling * 1e3:.4f} fF")
    if args.fail_on == "ports":
        return 1 if port_changes else 0
    return 1 if changed or only else 0


if __name__ == "__main__":
    sys.exit(main())
