#!/usr/bin/env python3
"""Prove a gatesyn netlist equal to its RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def platform_lists(platform):
    """LIB_SS and MACRO_LIBS from the platform's Tcl manifest."""
    values = {}
    for line in (platform / "platform.tcl").read_text().splitlines():
        found = re.match(r"set (\w+) \[list (.*)\]$", line)
        if found:
            values[found.group(1)] = re.findall(r"\{([^}]*)\}", found.group(2))
    return values["LIB_SS"] + values["MACRO_LIBS"]


def drop_output(netlist, top, port):
    """Turn an output port of the top module into a plain wire."""
    start = netlist.index(f"module {top}")
    end = netlist.index("endmodule", start)
    body = netlist[start:end]
    header_end = body.index(";")
    header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,?", " ", body[:header_end], count=1)
    header = re.sub(r",\s*\)$", ")", header.rstrip())
    rest = re.sub(rf"\boutput(\s*\[[^]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body[header_end:], count=1)
    return netlist[:start] + header + rest + netlist[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="eqcheck's budget_wall_s")
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1, an input held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="an output that scan added")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    libraries = platform_lists(args.platform)

    # eqcheck refuses paths through links and inputs in its own folder: work in the real folder, inputs below
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    netlist = args.netlist.read_text()
    for port in args.remove_port:
        netlist = drop_output(netlist, args.top, port)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(args.stages, inputs / "stages")

    reference = [
        "gatesyn", "ref", "--top", args.top, "--unit-per-file", "--ignore-assertions",
        "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.found"),
    ]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    for library in libraries:
        reference += ["--lib", library]
    reference += [str(path.resolve()) for path in args.files]
    with open(work / "ref.log", "w") as log:
        status = subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    if status:
        print(f"reference failed ({status}), see {work / 'ref.log'}", file=sys.stderr)
        return 5

    # an x in the RTL may take any value in the netlist only where the reference has one
    found = inputs / "ref.found"
    kinds = {line.split()[0] for line in found.read_text().splitlines() if line.strip()} if found.exists() else set()
    loose = {"x", "undriven", "full_case", "parallel_case"} & kinds
    golden_x = "dont_care" if loose else "free"

    quoted = ", ".join(f"'{library}'" for library in libraries)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clocks)}]",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.const:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.const))
        job.append(f"constants: {{{held}}}")
    if len(args.clocks) < 2:
        job.remove("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(status, f"could not run ({status})")
    print(f"{args.top}: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
