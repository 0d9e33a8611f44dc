#!/usr/bin/env python3
"""The top's hand-off SDC of one mode and corner, its port budgets counted from sign-off's reference registers."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

BUDGET = re.compile(r"^(set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{)([^}]+)(\}\].*)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_references(signoff, def_file, mode, corner):
    """{clock: register clock pin} from sign-off's timing record, if it was run on def_file."""
    report = signoff / "report.json"
    if not report.exists():
        sys.exit(f"flat_sdc: no {report}")
    recorded = json.loads(report.read_text()).get("inputs", {}).get(str(def_file))
    if recorded != sha256(def_file):
        sys.exit(f"flat_sdc: {report} is not of the current {def_file}")
    facts = signoff / "timing" / mode / corner.upper() / "sta.tsv"
    if not facts.exists():
        sys.exit(f"flat_sdc: no {facts}")
    references = {}
    with open(facts) as stream:
        for line in stream:
            if line.startswith("reference\t"):
                words = line.rstrip("\n").split("\t")
                references[words[1]] = words[2]
    if not references:
        sys.exit(f"flat_sdc: {facts} names no reference register")
    return references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="the top's hand-off SDC of the mode and corner")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's folder of the top")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the top's DEF that sign-off read")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    references = signoff_references(arguments.signoff, arguments.def_file, arguments.mode, arguments.corner)

    lines = []
    budgets = {}
    with open(arguments.handoff) as stream:
        for line in stream:
            found = BUDGET.match(line.rstrip("\n"))
            if found:
                head, clock, pin, tail = found.groups()
                if clock not in references:
                    sys.exit(f"flat_sdc: sign-off names no reference register of {clock}")
                budgets.setdefault(clock, {}).setdefault(pin, 0)
                budgets[clock][pin] += 1
                line = f"{head}{references[clock]}{tail}\n"
            lines.append(line)
    if not budgets:
        sys.exit(f"flat_sdc: no port budget in {arguments.handoff} names a reference register")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(lines))
    for clock, pins in budgets.items():
        for pin, count in pins.items():
            moved = "kept" if pin == references[clock] else f"moved to sign-off's {references[clock]}"
            print(f"{arguments.mode} {arguments.corner}: {count} budgets of {clock} from {pin}, {moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
