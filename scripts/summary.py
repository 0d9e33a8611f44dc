#!/usr/bin/env python3
"""Summary of the array's layout and workload figures from what the flow and the benches leave behind."""

import argparse
import glob
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("tok_lane", "tok_array")
FINAL_VIEWS = ("final.v", "final.def", "final.gds")
BENCH_LOGS = ("build/signoff/*/bench/run.test=workload*.log", "build/ci/*/bench/run.test=workload*.log")

# Lines of the floorplan check that the summary shows, by topic
FLOORPLAN_TOPICS = (
    ("lane utilization", r"lane: floorplan utilization"),
    ("channels", r"array: .*(strip|channel).* at most"),
    ("band", r"array: band "),
    ("keep-out", r"array: (?!west area).*keep-out"),
)
# The array's region west of the lanes, where a floorplan has one
WEST_AREA_TOPIC = ("west area", r"array: west area")


class Summary:
    def __init__(self):
        self.misses = []

    def miss(self, what):
        self.misses.append(what)


def floorplan(summary, path, topics):
    print("floorplan")
    if not path.exists():
        summary.miss(f"no floorplan check output ({path})")
        return
    lines = path.read_text(errors="replace").splitlines()
    for topic, pattern in topics:
        found = [line for line in lines if re.match(r"(ok|MISS)\s+" + pattern, line)]
        if not found:
            summary.miss(f"the floorplan check printed nothing on the {topic} (see {path})")
        for line in found:
            print(f"  {line}")
            if line.startswith("MISS"):
                summary.misses.append(line.split(None, 1)[1])


def vt_mix(summary, root, levels):
    print("\nthreshold-voltage mix of the final views")
    for level in levels:
        views = [root / "build" / level / name for name in FINAL_VIEWS]
        present = [view for view in views if view.exists()]
        for view in views:
            if not view.exists():
                summary.miss(f"{view.relative_to(root)} is missing")
        if not present:
            continue
        layout, stream = root / "build" / level / "final.def", root / "build" / level / "final.gds"
        if layout.exists() and stream.exists() and stream.stat().st_mtime < layout.stat().st_mtime:
            summary.miss(f"{stream.relative_to(root)} is older than {layout.name}")
        result = subprocess.run([sys.executable, str(root / "scripts" / "vt_mix.py"), *map(str, present)],
                                capture_output=True, text=True)
        for line in result.stdout.splitlines():
            print(f"  {line}")
        for line in result.stderr.splitlines():
            print(f"  {line}")
        slvt = [int(words[1]) for words in map(str.split, result.stdout.splitlines())
                if len(words) > 1 and words[0] == "SLVT" and words[1].isdigit()]
        if result.returncode == 1 or any(slvt):
            summary.miss(f"{level}: SLVT cells in the final views")
        elif result.returncode != 0 or len(slvt) != len(present):
            summary.miss(f"{level}: the Vt mix could not be read from every final view")


def array_lanes(root):
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", (root / "rtl" / "tok_array.sv").read_text())
    return int(found.group(1)) if found else None


def shown(path, root):
    return path.relative_to(root) if path.is_relative_to(root) else path


def high_water(summary, root, patterns):
    print("\nFIFO high-water marks in the sustained workload")
    logs = [Path(name) for pattern in patterns for name in glob.glob(str(root / pattern))]
    logs = [path for path in logs if "IN_LEVEL_MAX" in path.read_text(errors="replace")]
    if not logs:
        summary.miss("no workload log of the top bench with high-water marks")
        return
    log = max(logs, key=lambda path: path.stat().st_mtime)
    text = log.read_text(errors="replace")
    print(f"  from {shown(log, root)}")
    marks = [tuple(int(value) for value in found) for found in
             re.findall(r"^lane (\d+) IN_LEVEL_MAX (\d+) VAL_LEVEL_MAX (\d+) OFF_LEVEL_MAX (\d+)", text, re.M)]
    print(f"  {'lane':>4} {'input':>6} {'value':>6} {'offset':>6}")
    for lane, input_mark, value_mark, offset_mark in marks:
        print(f"  {lane:>4} {input_mark:>6} {value_mark:>6} {offset_mark:>6}")
    if marks:
        print(f"  {'max':>4} {max(m[1] for m in marks):>6} {max(m[2] for m in marks):>6} {max(m[3] for m in marks):>6}")
    lanes = array_lanes(root)
    if lanes is not None and len(marks) != lanes:
        summary.miss(f"the workload log has marks of {len(marks)} lanes, the array has {lanes}")
    if "BENCH PASS" not in text:
        summary.miss(f"the workload run did not pass ({shown(log, root)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", type=Path, required=True, help="output of scripts/check_floorplan.py")
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--level", action="append", help="build folder of a level; default the released two")
    parser.add_argument("--workload-run", help="the sign-off run whose workload bench is read; default any")
    parser.add_argument("--signoff", type=Path, help="folder of the sign-off runs, with --workload-run")
    parser.add_argument("--west-area", action="store_true", help="the floorplan has a west area to show")
    arguments = parser.parse_args()

    patterns = BENCH_LOGS
    if arguments.workload_run:
        runs = arguments.signoff.resolve() if arguments.signoff else Path("build/signoff")
        patterns = [str(runs / arguments.workload_run / "bench" / "run.test=workload*.log")]
    topics = FLOORPLAN_TOPICS + ((WEST_AREA_TOPIC,) if arguments.west_area else ())

    summary = Summary()
    floorplan(summary, arguments.floorplan, topics)
    vt_mix(summary, arguments.root, arguments.level or LEVELS)
    high_water(summary, arguments.root, patterns)

    print()
    for miss in summary.misses:
        print(f"miss: {miss}")
    print("summary: " + ("fail" if summary.misses else "pass"))
    return 1 if summary.misses else 0


if __name__ == "__main__":
    sys.exit(main())
