#!/usr/bin/env python3
"""Whole sign-off runs of several configurations, side by side as memory allows, each followed by its release bars."""

import argparse
import csv
import datetime
import os
import subprocess
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = 1 << 30


def available_memory():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) * 1024
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def session_memory(session):
    total = 0
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            stat = (entry / "stat").read_text()
            fields = stat[stat.rindex(")") + 2:].split()
            if int(fields[3]) != session:
                continue
            total += int((entry / "statm").read_text().split()[1]) * PAGE
        except (OSError, ValueError, IndexError):
            continue
    return total


def read_peaks(path):
    peaks = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        peaks[row["configuration"]] = float(row["peak_gib"])
    return peaks


def run_git(root, *args):
    return subprocess.run(["git", "-C", str(root), *args], check=True, capture_output=True, text=True).stdout.strip()


# Slots
# Two sign-off runs in one checkout share scratch files, so each slot past the
# first is a worktree of the same commit beside the project, on the same build.
def make_slots(root, count):
    head = run_git(root, "rev-parse", "HEAD")
    build = (root / "build").resolve()
    slots = [root]
    for index in range(1, count):
        path = root.parent / f"{root.name}-slot{index}"
        if path.exists():
            if run_git(path, "rev-parse", "HEAD") != head:
                run_git(path, "checkout", "--detach", "--force", head)
        else:
            run_git(root, "worktree", "add", "--detach", str(path), head)
        link = path / "build"
        if link.is_symlink() or link.exists():
            if link.resolve() != build:
                raise RuntimeError(f"{link} leads to {link.resolve()}, not {build}")
        else:
            link.symlink_to(build)
        slots.append(path)
    return slots


def merge_record(slot, root, configuration):
    if slot == root:
        return
    def rows_of(path):
        with open(path, newline="") as handle:
            return list(csv.reader(handle))
    theirs = [row for row in rows_of(slot / "runs/signoff.csv")[1:] if row[0] == configuration]
    ours = rows_of(root / "runs/signoff.csv")
    kept = [ours[0]] + [row for row in ours[1:] if row[0] != configuration]
    with open(root / "runs/signoff.csv", "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(kept + theirs)


class Run:
    def __init__(self, configuration, kind, command, log):
        self.configuration = configuration
        self.kind = kind
        self.command = command
        self.log = log
        self.process = None
        self.slot = None
        self.start = None
        self.end = None
        self.peak = 0
        self.verdict = ""

    def begin(self, slot):
        self.slot = slot
        self.log.parent.mkdir(parents=True, exist_ok=True)
        self.start = time.time()
        with open(self.log, "w") as output:
            self.process = subprocess.Popen(self.command, cwd=slot, stdout=output, stderr=subprocess.STDOUT,
                                            stdin=subprocess.DEVNULL, start_new_session=True)
        print(f"{stamp()} start {self.kind} {self.configuration} in {slot}: {' '.join(self.command)}", flush=True)

    def poll(self):
        self.peak = max(self.peak, session_memory(self.process.pid))
        if self.process.poll() is None:
            return False
        self.end = time.time()
        lines = [line for line in self.log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF")]
        self.verdict = lines[-1] if lines else f"no verdict (exit {self.process.returncode})"
        print(f"{stamp()} end {self.kind} {self.configuration}: {self.verdict}; "
              f"{(self.end - self.start) / 60:.1f} min, peak {self.peak / GIB:.1f} GiB", flush=True)
        return True


def stamp():
    return datetime.datetime.now().strftime("%H:%M:%S")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configurations", nargs="+")
    parser.add_argument("--after", action="append", default=[],
                        help="TOP=LANE: TOP's runs start once LANE's recording run has ended")
    parser.add_argument("--cores", type=int, default=15, help="threads of the sign-off runs together")
    parser.add_argument("--slots", type=int, default=3, help="sign-off runs at most side by side")
    parser.add_argument("--memory", type=float, default=36.0, help="GiB that the runs together may take")
    parser.add_argument("--reserve", type=float, default=6.0, help="GiB left free when a run starts")
    parser.add_argument("--peaks", type=Path, required=True, help="each configuration's expected peak, GiB")
    parser.add_argument("--release-only", action="store_true",
                        help="the release bars alone, against the figures that runs/signoff.csv holds")
    parser.add_argument("--args", default="", help="arguments of the recording runs, such as --record")
    parser.add_argument("--release-out", type=Path, required=True, help="folder of the release bars' outputs")
    parser.add_argument("--schedule", type=Path, required=True, help="CSV of every run's slot, times and peak")
    args = parser.parse_args()

    root = Path.cwd()
    peaks = read_peaks(args.peaks)
    missing = [name for name in args.configurations if name not in peaks]
    if missing:
        print(f"no expected peak for {' '.join(missing)} in {args.peaks}", file=sys.stderr)
        return 1
    after = dict(item.split("=", 1) for item in args.after)
    slots = make_slots(root, args.slots)
    logs = args.schedule.parent.resolve()
    release_out = args.release_out.resolve()

    # Chains
    # A configuration's release bars compare with the figures that its own
    # recording run wrote, so both run in one slot, one after the other.
    # A run that fits twice in the budget shares the cores with the other
    # slots; one that does not runs alone and takes them all.
    chains = []
    for name in args.configurations:
        jobs = str(args.cores // args.slots if 2 * peaks[name] <= args.memory else args.cores)
        record = Run(name, "record", ["signoff", "run", f"signoff/{name}.toml", "-j", jobs,
                                      *args.args.split()], logs / f"{name}.log")
        release = Run(name, "release", ["signoff", "run", f"signoff/{name}.toml", "-j", jobs,
                                        "--release", "--out", str(release_out / name)],
                      logs / f"{name}.release.log")
        chains.append([release] if args.release_only else [record, release])

    recorded = set()
    finished = []
    running = {}
    waiting = list(chains)
    while waiting or running:
        for slot, chain in list(running.items()):
            run = chain[0]
            if not run.poll():
                continue
            finished.append(run)
            chain.pop(0)
            if run.kind == "record":
                recorded.add(run.configuration)
                merge_record(slot, root, run.configuration)
                if not run.verdict.startswith(("SIGNOFF PASS", "SIGNOFF OPEN")):
                    print(f"{stamp()} release {run.configuration}: not run, its recording run did not pass",
                          flush=True)
                    chain.clear()
            if chain:
                chain[0].begin(slot)
            else:
                del running[slot]

        for chain in list(waiting):
            free = [slot for slot in slots if slot not in running]
            if not free:
                break
            name = chain[0].configuration
            if name in after and after[name] not in recorded and after[name] in args.configurations \
                    and not args.release_only:
                continue
            taken = sum(peaks[item[0].configuration] for item in running.values())
            need = peaks[name]
            if taken + need > args.memory or available_memory() / GIB - need < args.reserve:
                continue
            waiting.remove(chain)
            running[free[0]] = chain
            chain[0].begin(free[0])
        time.sleep(2)

    with open(args.schedule, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["configuration", "run", "slot", "start", "end", "minutes", "peak_gib", "verdict"])
        for run in finished:
            writer.writerow([run.configuration, run.kind, run.slot.name,
                             datetime.datetime.fromtimestamp(run.start).strftime("%H:%M"),
                             datetime.datetime.fromtimestamp(run.end).strftime("%H:%M"),
                             f"{(run.end - run.start) / 60:.1f}", f"{run.peak / GIB:.1f}", run.verdict])

    print("verdicts:")
    failed = []
    for name in args.configurations:
        for kind in ("release",) if args.release_only else ("record", "release"):
            runs = [run for run in finished if run.configuration == name and run.kind == kind]
            line = runs[0].verdict if runs else "not run"
            print(f"  {kind:8s} {line}")
            if not line.startswith("SIGNOFF PASS"):
                failed.append(f"{name} {kind}")
    if failed:
        print(f"not signed off: {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
