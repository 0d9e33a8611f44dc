#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist, DEF or GDS, failing on any SLVT instance."""

import argparse
import gzip
import re
import struct
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM_LEF = ROOT / "build" / "platform" / "asap7" / "lef"

FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "genvar", "integer", "module", "endmodule"}


class ReadError(Exception):
    pass


def flavour(cell):
    for name, suffix in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return "other"


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def lef_areas(files):
    areas = {}
    for path in files:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[name] = float(words[1]) * float(words[3])
                name = None
    return areas


def flatten(children, leaves, top):
    """Instance counts of leaf cells below top, through any depth of hierarchy."""
    counts = Counter()
    memo = {}

    def below(module, depth):
        if module in memo:
            return memo[module]
        if depth > 64:
            raise ReadError(f"hierarchy deeper than 64 levels at {module}")
        found = Counter()
        for child, number in children.get(module, {}).items():
            if child in children and child not in leaves:
                for cell, inner in below(child, depth + 1).items():
                    found[cell] += inner * number
            else:
                found[child] += number
        memo[module] = found
        return found

    counts.update(below(top, 0))
    return counts


def pick_top(children, top):
    if top:
        if top not in children:
            raise ReadError(f"no module or structure named {top}")
        return top
    used = {child for table in children.values() for child in table}
    tops = [name for name in children if name not in used]
    if len(tops) != 1:
        raise ReadError(f"{len(tops)} candidate tops ({' '.join(sorted(tops)[:5])}): name one with --top")
    return tops[0]


def verilog_cells(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    children = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        table = children.setdefault(name, Counter())
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                table[found.group(1)] += 1
    if not children:
        raise ReadError("no module found")
    return flatten(children, set(), pick_top(children, top))


def def_cells(path, top):
    counts = Counter()
    inside = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside and words[0] == "-" and len(words) >= 3:
            counts[words[2]] += 1
    return counts


def gds_cells(path, top, library):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    children = {}
    structure = None
    reference = None
    repeat = 1
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ReadError(f"bad record at byte {position}")
        payload = data[position + 4:position + length]
        position += length
        if kind == 0x0606:
            structure = payload.rstrip(b"\0").decode()
            children.setdefault(structure, Counter())
        elif kind in (0x0A00, 0x0B00):
            repeat = 1
            reference = None
        elif kind == 0x1206:
            reference = payload.rstrip(b"\0").decode()
        elif kind == 0x1302:
            columns, rows = struct.unpack(">hh", payload[:4])
            repeat = columns * rows
        elif kind == 0x1100 and reference is not None:
            children[structure][reference] += repeat
            reference = None
        elif kind == 0x0400:
            break
    if not children:
        raise ReadError("no structure found")
    leaves = {name for name in children if name in library or flavour(name) != "other"}
    return flatten(children, leaves, pick_top(children, top))


def report(path, counts, areas):
    instances = Counter()
    area = Counter()
    unknown = set()
    for cell, number in counts.items():
        group = flavour(cell)
        instances[group] += number
        twin = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", cell)
        if cell in areas or twin in areas:
            area[group] += areas.get(cell, areas.get(twin, 0.0)) * number
        else:
            unknown.add(cell)
    total = sum(instances.values())
    total_area = sum(area.values()) or 1.0
    print(f"{path}")
    print(f"  {'Vt':<6} {'instances':>10} {'share':>7} {'area um2':>12} {'share':>7}")
    for group in ("RVT", "LVT", "SLVT", "other"):
        print(f"  {group:<6} {instances[group]:>10} {100 * instances[group] / total:>6.1f}% "
              f"{area[group]:>12.1f} {100 * area[group] / total_area:>6.1f}%")
    print(f"  {'total':<6} {total:>10} {'':>7} {sum(area.values()):>12.1f}")
    if unknown:
        print(f"  no size for {len(unknown)} cell types: {' '.join(sorted(unknown)[:6])}")
    slvt = sorted(cell for cell in counts if flavour(cell) == "SLVT")
    if slvt:
        print(f"  SLVT cells: {' '.join(slvt[:10])}")
    return instances["SLVT"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="Verilog netlist (.v), DEF (.def) or GDS (.gds)")
    parser.add_argument("--lef", nargs="*", type=Path, help="LEF files for cell sizes (default: the platform's)")
    parser.add_argument("--top", help="top module or structure, where more than one could be")
    args = parser.parse_args()

    lefs = args.lef if args.lef is not None else sorted(PLATFORM_LEF.glob("*.lef"))
    areas = lef_areas(lefs)
    status = 0
    for path in args.files:
        name = path.name.removesuffix(".gz")
        try:
            if name.endswith((".v", ".sv")):
                counts = verilog_cells(path, args.top)
            elif name.endswith(".def"):
                counts = def_cells(path, args.top)
            elif name.endswith((".gds", ".gds2", ".gdsii")):
                counts = gds_cells(path, args.top, set(areas))
            else:
                raise ReadError("unknown file type")
            if not counts:
                raise ReadError("no cell instances found")
        except (OSError, ReadError, UnicodeDecodeError, struct.error) as error:
            print(f"{path}: {error}", file=sys.stderr)
            status = max(status, 2)
            continue
        if report(path, counts, areas):
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
