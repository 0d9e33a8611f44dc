#!/usr/bin/env python3
"""Flat timing of the array against each level's own figures, failing on negative slack."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SIDES = ("setup", "hold")

# Flow logs of a level, latest stage first. Each prints the worst slack of every
# path group by corner ("ss max:" and so on) after its repairs.
STAGE_LOGS = ("final", "5_3_hold", "5_2_route", "5_1_grt", "4_1_cts")


def lane_name(name):
    """Instance names as in the netlist, before the lanes were renamed for the SPEF reader."""
    return re.sub(r"g_lane_(\d+)_u_lane", r"g_lane[\1].u_lane", name)


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = None if words[1] == "none" else float(words[1])
    return figures


def worst_paths(path, count):
    """(slack, startpoint, endpoint) of the worst paths in a full report."""
    paths = []
    start = end = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")) and start:
            paths.append((float(line.split()[0]), lane_name(start), lane_name(end)))
            start = end = None
    return sorted(paths)[:count]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path, root):
    return path.relative_to(root) if path.is_relative_to(root) else path


def signoff_figures(root, runs, level):
    """Slack by (mode, corner, side) from the level's sign-off report, if it was run on the current DEF."""
    report = runs / level / "report.json"
    def_file = f"build/{level}/final.def"
    if not report.exists():
        return None, f"no {shown(report, root)}"
    data = json.loads(report.read_text())
    recorded = data.get("inputs", {}).get(def_file)
    if not recorded or not (root / def_file).exists() or recorded != sha256(root / def_file):
        return None, f"{shown(report, root)} is not of the current {def_file}"
    slacks = {}
    for key, value in data.get("figures", {}).items():
        found = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|FF)_ns", key)
        if found and value is not None:
            side, mode, corner = found.groups()
            slacks[(mode, corner.lower(), side)] = value * 1000.0
    return slacks, f"sign-off ({data.get('verdict', '?')})"


def flow_figures(root, level):
    """Functional-mode slack by corner from the level's latest flow log."""
    for stage in STAGE_LOGS:
        log = root / "build" / level / "logs" / f"{stage}.log"
        if not log.exists():
            continue
        slacks = {}
        heading = None
        for line in log.read_text(errors="replace").splitlines():
            found = re.fullmatch(r"(ss|ff) (max|min):", line.strip())
            if found:
                heading = ("func", found.group(1), "setup" if found.group(2) == "max" else "hold")
                slacks.pop(heading, None)
            elif not line.strip():
                heading = None
            elif heading and re.fullmatch(r"\S.*\s(-?\d+\.\d+)", line):
                slacks[heading] = min(slacks.get(heading, float("inf")), float(line.split()[-1]))
        if slacks:
            return slacks, f"flow log {stage}"
    return None, f"no flow log with slack under build/{level}/logs"


def level_figures(root, runs, level):
    slacks, source = signoff_figures(root, runs, level)
    if slacks:
        return slacks, source
    fallback, flow_source = flow_figures(root, level)
    return fallback, flow_source if fallback else f"{source}; {flow_source}"


def show(value):
    return "n/a" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, type=Path, help="folder with one sub-folder per mode and corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--paths", type=int, default=3, help="worst boundary paths shown per session and side")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[1])
    parser.add_argument("--levels", nargs=2, default=["tok_lane", "tok_array"], metavar=("LANE", "TOP"),
                        help="sign-off runs of the lane and the top, each also the name of its build folder")
    parser.add_argument("--signoff", type=Path, help="folder of the sign-off runs; default build/signoff under the root")
    arguments = parser.parse_args()
    runs = arguments.signoff.resolve() if arguments.signoff else arguments.root / "build" / "signoff"
    lane_level, top_level = arguments.levels

    misses = []
    levels = {}
    for level in (lane_level, top_level):
        slacks, source = level_figures(arguments.root, runs, level)
        levels[level] = slacks or {}
        print(f"{level} alone: {source}")
        if slacks is None:
            misses.append(f"{level}: no figures of its own ({source})")

    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'flat':>9} {'flat TNS':>10} {'boundary':>9} {'lane':>9} {'top':>9}")
    sessions = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            folder = arguments.flat / f"{mode}_{corner}"
            figures_file = folder / "figures.txt"
            if not figures_file.exists():
                misses.append(f"{mode} {corner}: no flat figures ({figures_file})")
                continue
            figures = read_figures(figures_file)
            sessions[(mode, corner)] = folder
            for side in SIDES:
                worst = figures.get(f"{side}_worst_ps")
                boundary = figures.get(f"{side}_boundary_worst_ps")
                lane = levels[lane_level].get((mode, corner, side))
                top = levels[top_level].get((mode, corner, side))
                print(f"{mode:6} {corner.upper():6} {side:6} {show(worst):>9} "
                      f"{show(figures.get(f'{side}_tns_ps')):>10} {show(boundary):>9} {show(lane):>9} {show(top):>9}")
                if worst is None:
                    misses.append(f"{mode} {corner} {side}: no worst slack")
                elif worst < 0:
                    misses.append(f"{mode} {corner} {side}: flat worst slack {worst:.1f} ps")
                if boundary is None:
                    misses.append(f"{mode} {corner} {side}: no path crosses a lane boundary")

    for (mode, corner), folder in sessions.items():
        references = folder / "references.txt"
        if not references.exists():
            misses.append(f"{mode} {corner}: no reference registers of the port budgets ({references})")
        else:
            for line in references.read_text().splitlines():
                clock, pin = line.split(maxsplit=1)
                print(f"port budgets of {clock}, {mode} {corner.upper()}: from {pin}")
        annotation = folder / "unannotated.rpt"
        text = annotation.read_text() if annotation.exists() else ""
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
        counts = {kind: int(number) for number, kind in counts}
        if len(counts) != 2:
            misses.append(f"{mode} {corner}: no parasitic annotation report")
        elif counts["partially unannotated"]:
            misses.append(f"{mode} {corner}: {counts['partially unannotated']} nets are only partly annotated")
        for side in SIDES:
            report = folder / f"{side}_boundary.rpt"
            if not report.exists():
                misses.append(f"{mode} {corner} {side}: no boundary report")
                continue
            print(f"\nworst {side} paths across a lane boundary, {mode} {corner.upper()}:")
            for slack, start, end in worst_paths(report, arguments.paths):
                print(f"  {slack:8.1f}  {start} -> {end}")

    print()
    for miss in misses:
        print(f"MISS  {miss}")
    print("flat timing: " + ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
