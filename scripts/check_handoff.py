#!/usr/bin/env python3
"""Reads the lane's and the array's hand-off views back in each mode at every corner and fails on any negative
slack, and on the array's stream-input or result-input hold at FF under the margin against the earliest register
near the mean clock arrival at SS or FF."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
GROUPS = ("clk", "ring_clk", "path delay")


def read_back(args, design, mode, corner, out, extra=None):
    """Runs one read-back session and returns its log text."""
    env = dict(os.environ, PLATFORM_DIR=args.platform, HANDOFF=args.handoff, DESIGN=design, CORNER=corner,
               MODE=mode, LEVEL_VIEWS=args.views[design], LANE_VIEWS=args.views["tok_lane"])
    env.update(extra or {})
    log = out / f"{design}_{mode}_{corner}{'_reference' if extra and 'REFERENCE' in extra else ''}.log"
    with open(log, "w") as stream:
        result = subprocess.run([args.timer, "-no_init", "-exit", args.script], env=env, cwd=out,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text()
    if result.returncode != 0 or "hand-off views" not in text:
        sys.exit(f"{log}: the read-back did not finish (exit {result.returncode})")
    return text


def slacks(text, log):
    """{(side, group): slack} from the 'max:' and 'min:' tables."""
    found = {}
    for side in ("max", "min"):
        match = re.search(rf"^{side}:\n(.*?)(?=^\S+:\n|^Startpoint|\Z)", text, re.S | re.M)
        if not match:
            sys.exit(f"{log}: no {side} table")
        for line in match.group(1).splitlines():
            for group in GROUPS:
                words = line.split()
                if line.startswith(group + " ") and len(words) == len(group.split()) + 1:
                    found[(side, group)] = float(words[-1])
    if ("max", "clk") not in found or ("min", "clk") not in found:
        sys.exit(f"{log}: no clk slack in the tables")
    return found


def input_hold(text, log, kind="stream"):
    """(endpoint, slack) of the worst hold path from the stream or result inputs."""
    match = re.search(rf"^{kind} inputs, hold:\n(.*?)(?=^\S[^\n]*:\n|\Z)", text, re.S | re.M)
    if not match:
        sys.exit(f"{log}: no {kind}-input hold section")
    line = re.search(r"^(\S+)\s+\(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)",
                     match.group(1), re.M)
    if not line:
        sys.exit(f"{log}: no {kind}-input hold line")
    return line.group(1), float(line.group(4))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--script", default=str(Path(__file__).with_name("handoff_readback.tcl").resolve()))
    parser.add_argument("--margin", type=float, default=5.0, help="ps of stream- and result-input hold at FF")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--lane-views", default="tok_lane", help="the lane's folder in the hand-off folder")
    parser.add_argument("--top-views", default="tok_array", help="the array's folder in the hand-off folder")
    parser.add_argument("--levels", nargs="+", choices=["lane", "top"], default=["lane", "top"])
    args = parser.parse_args()
    args.handoff = str(Path(args.handoff).resolve())
    args.views = {"tok_lane": args.lane_views, "tok_array": args.top_views}
    designs = [design for level, design in (("lane", "tok_lane"), ("top", "tok_array")) if level in args.levels]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    failed = False
    print(f"{'level':9s} {'mode':6s} {'corner':6s} {'setup clk':>10s} {'hold clk':>9s} {'setup ring':>11s} "
          f"{'hold ring':>10s} {'stream hold':>12s} {'result hold':>12s}")
    for design in designs:
        for mode in MODES:
            for corner in CORNERS:
                extra = {"ARRIVALS": str(out / f"arrivals_{corner}.tsv")} \
                    if mode == "func" and design == "tok_array" else {}
                text = read_back(args, design, mode, corner, out, extra)
                log = out / f"{design}_{mode}_{corner}.log"
                found = slacks(text, log)
                _, stream = input_hold(text, log)
                _, result = input_hold(text, log, "result")
                print(f"{design:9s} {mode:6s} {corner:6s} {found[('max', 'clk')]:10.1f} {found[('min', 'clk')]:9.1f} "
                      f"{found.get(('max', 'ring_clk'), float('nan')):11.1f} "
                      f"{found.get(('min', 'ring_clk'), float('nan')):10.1f} {stream:12.1f} {result:12.1f}")
                if min(found.values()) < 0 or stream < 0 or result < 0:
                    print(f"  {design} {mode} {corner}: negative slack")
                    failed = True

    if "tok_array" not in designs:
        print("hand-off read-back:", "FAIL" if failed else "pass")
        sys.exit(1 if failed else 0)

    spread = subprocess.run([sys.executable, str(Path(__file__).with_name("reference_spread.py")),
                             "--ss", str(out / "arrivals_ss.tsv"), "--ff", str(out / "arrivals_ff.tsv")],
                            capture_output=True, text=True)
    print(spread.stdout, end="")
    if spread.returncode != 0:
        sys.exit(f"reference spread failed: {spread.stderr.strip()}")
    match = re.search(r"^earliest at FF \(early arrival\): (\S+) ", spread.stdout, re.M)
    if not match:
        sys.exit("reference spread named no earliest register")
    reference = match.group(1)
    text = read_back(args, "tok_array", "func", "ff", out, {"REFERENCE": reference})
    for kind in ("stream", "result"):
        endpoint, hold = input_hold(text, out / "tok_array_func_ff_reference.log", kind)
        print(f"{kind}-input hold at FF tied to {reference}: {hold:.1f} ps at {endpoint}")
        if hold < args.margin:
            print(f"  under the margin of {args.margin} ps")
            failed = True

    print("hand-off read-back:", "FAIL" if failed else "pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
