#!/usr/bin/env python3
"""Static IR drop of the lane and the array added up, against the drop allowed per rail."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path, root):
    return path.relative_to(root) if path.is_relative_to(root) else path


def level_drop(root, runs, level, def_file):
    """(drop in percent or None, why not) from one level's sign-off report."""
    report = runs / level / "report.json"
    name = shown(report, root)
    if not report.exists():
        return None, f"{name} is missing"
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        return None, f"{name} can't be read ({error})"
    drop = data.get("figures", {}).get("ir_drop_pct")
    if drop is None:
        why = "its ir check did not run" if "ir" in data.get("not_run", []) else "the ir check gave none"
        return None, f"{name} has no ir_drop_pct ({why})"
    recorded = data.get("inputs", {}).get(def_file)
    if recorded is None:
        return None, f"{name} names no {def_file}"
    if not (root / def_file).exists() or sha256(root / def_file) != recorded:
        return None, f"{name} is not of the current {def_file}"
    return float(drop), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[1],
                        help="tree that holds build/signoff and the levels' final DEF")
    parser.add_argument("--limit", type=float, default=3.0, help="drop allowed per rail, in percent of the supply")
    parser.add_argument("--level", action="append", metavar="RUN:DEF",
                        help="a sign-off run and the final DEF that it must have read; default the released levels")
    parser.add_argument("--signoff", type=Path, help="folder of the sign-off runs; default build/signoff under the root")
    arguments = parser.parse_args()
    runs = arguments.signoff.resolve() if arguments.signoff else arguments.root / "build" / "signoff"
    levels = arguments.level or ["tok_lane:build/tok_lane/final.def", "tok_array:build/tok_array/final.def"]

    misses = []
    drops = []
    for entry in levels:
        level, def_file = entry.split(":", 1)
        drop, why = level_drop(arguments.root, runs, level, def_file)
        if drop is None:
            misses.append(why)
            print(f"{level:14} n/a")
        else:
            drops.append(drop)
            print(f"{level:14} {drop:6.3f} %")

    if len(drops) == len(levels):
        total = sum(drops)
        print(f"{'sum':14} {total:6.3f} %  (limit {arguments.limit:.2f} %)")
        if total > arguments.limit:
            misses.append(f"the levels' drops add up to {total:.3f} %, over {arguments.limit:.2f} %")

    for miss in misses:
        print(f"MISS  {miss}")
    print("IR sum: " + ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
