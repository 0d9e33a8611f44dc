#!/usr/bin/env python3
"""Build the run-time ASAP7 platform without the SLVT flavour, and the RAM views for IR analysis."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
OUT = ROOT / "build" / "platform" / "asap7"

SLVT_FILE = re.compile(r"(_SLVT_|_28_SL_|_SL\.v$)")
SLVT_CELL = re.compile(rb"[A-Za-z0-9]+_ASAP7_75t_SL(?![A-Za-z0-9_])")
SLVT_TEXT = re.compile(r"\S*(_SLVT_|_28_SL_|_SL\.v\b|_ASAP7_75t_SL\b)\S*")

VTS = ("R", "L")
CORNERS = ("SS", "TT", "FF")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
DATED_LIB = re.compile(r"^(?P<stem>.+_nldm)_(?P<date>\d{6})(?P<suffix>\.lib(\.gz)?)$")
POWER_GROUP = re.compile(r"^\s*(internal_power|leakage_power|power_lut_template)\s*\(")


def later_copies(kit):
    """Liberty files that repeat an earlier dated file of the same name, byte for byte once unpacked."""
    groups = {}
    for source in sorted(kit.rglob("*.lib*")):
        found = DATED_LIB.match(source.name)
        if found and source.is_file():
            key = (source.parent, found["stem"], found["suffix"])
            groups.setdefault(key, []).append((found["date"], source))
    later = set()
    for files in groups.values():
        files.sort()
        first = files[0][1]
        for _, source in files[1:]:
            if read_bytes(source.resolve()) != read_bytes(first.resolve()):
                raise SystemExit(f"{source.name} differs from {first.name}: the kit has changed, pick one by hand")
            later.add(source)
    return later


def copy_kit(kit, out):
    kept = dropped = 0
    # The kit ships SIMPLE_RVT_FF under two dates with equal content. Both copies define
    # the same cells, so a corner that names its files by pattern would load them twice.
    repeated = later_copies(kit)
    for source in sorted(kit.rglob("*")):
        if source.is_dir():
            continue
        relative = source.relative_to(kit)
        if SLVT_FILE.search(source.name) or source in repeated:
            dropped += 1
            continue
        target = out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source.resolve(), target)
        kept += 1
    return kept, dropped, len(repeated)


def drop_slvt_words(path):
    text = path.read_text()
    cleaned = []
    for line in text.splitlines(keepends=True):
        if SLVT_TEXT.search(line):
            stripped = SLVT_TEXT.sub("", line)
            if not stripped.strip(" \t\\\n"):
                continue
            line = stripped
        cleaned.append(line)
    path.write_text("".join(cleaned))


def drop_slvt_macros(path):
    text = path.read_text()
    block = re.compile(r"^MACRO (\S+_ASAP7_75t_SL)\n.*?^END \1\n", re.M | re.S)
    cleaned, count = block.subn("", text)
    if count:
        path.write_text(cleaned)


def strip_power(text, name):
    """A Liberty library without its power groups and leakage, its timing kept line for line."""
    kept = []
    depth = 0
    skip_from = None
    for line in text.splitlines(keepends=True):
        if skip_from is None and (POWER_GROUP.match(line) or re.match(r"^\s*cell_leakage_power\s*:", line)):
            if "{" not in line:
                continue
            skip_from = depth
        opened, closed = line.count("{"), line.count("}")
        if skip_from is None:
            kept.append(line)
        depth += opened - closed
        if skip_from is not None and depth <= skip_from:
            skip_from = None
    if depth != 0 or skip_from is not None:
        raise SystemExit(f"{name}: unbalanced braces, the Liberty was not read right")
    return "".join(kept)


def write_ir_views(staging):
    """Copies of the RAMs' Liberty without power tables, timing unchanged.

    Sign-off adds the specification's IR figure for each RAM (2.5 mW a 128x64, 1.5 mW a 64x64)
    to whatever its Liberty gives. Read with these copies, a RAM counts that figure alone.
    """
    folder = staging / "lib" / "no_power"
    folder.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        source = staging / "lib" / "NLDM" / f"{name}.lib"
        original = source.read_text()
        stripped = strip_power(original, source.name)
        if re.search(r"^\s*(internal_power|cell_leakage_power|leakage_power|rise_power|fall_power)\b", stripped, re.M):
            raise SystemExit(f"{source.name}: power left in the copy")
        for group in ("timing", "pin", "bus", "cell"):
            pattern = rf"^\s*{group}\s*\("
            if len(re.findall(pattern, stripped, re.M)) != len(re.findall(pattern, original, re.M)):
                raise SystemExit(f"{source.name}: the copy lost {group} groups")
        header = (f"/* {name} without its power tables, for IR analysis at the RAM power of the"
                  f" specification; timing as in lib/NLDM/{name}.lib */\n")
        (folder / f"{name}.lib").write_text(header + stripped)


def library_files(vt, corner):
    tag = {"R": "RVT", "L": "LVT"}[vt]
    return [
        f"lib/NLDM/asap7sc7p5t_AO_{tag}_{corner}_nldm_211120.lib.gz",
        f"lib/NLDM/asap7sc7p5t_INVBUF_{tag}_{corner}_nldm_220122.lib.gz",
        f"lib/NLDM/asap7sc7p5t_OA_{tag}_{corner}_nldm_211120.lib.gz",
        f"lib/NLDM/asap7sc7p5t_SIMPLE_{tag}_{corner}_nldm_211120.lib.gz",
        f"lib/NLDM/asap7sc7p5t_SEQ_{tag}_{corner}_nldm_220123.lib",
    ]


def patch_config(out):
    config = out / "config.mk"
    text = config.read_text()

    guard = (
        "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)\n"
        "ifneq ($(filter SLVT,$(VT_LIST)),)\n"
        "  $(error SLVT is not part of this platform)\n"
        "endif\n"
    )
    anchor = "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)\n"
    if anchor not in text:
        raise SystemExit(f"{config}: VT_LIST line not found, the kit has changed")
    text = text.replace(anchor, guard)

    # fakeregfile ships a LEF and Liberty but no GDS, so the merge must accept it empty
    text = text.replace("export GDS_ALLOW_EMPTY ?= fakeram.*", "export GDS_ALLOW_EMPTY ?= fake.*")
    text += "\n# SLVT cells stay barred even where a list above names them by pattern\nexport DONT_USE_CELLS += *_ASAP7_75t_SL\n"
    config.write_text(text)


def write_manifest(staging, out):
    settings = {
        "PLATFORM_DIR": str(out),
        "TECH_LEF": str(out / "lef/asap7_tech_1x_201209.lef"),
        "SC_LEFS": [str(out / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS],
        "MACRO_LEFS": [str(out / f"lef/{name}.lef") for name in MACROS],
        "MACRO_LIBS": [str(out / f"lib/NLDM/{name}.lib") for name in MACROS],
        "MACRO_IR_LIBS": [str(out / f"lib/no_power/{name}.lib") for name in MACROS],
        "GDS_FILES": [str(out / f"gds/asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS],
        "SETRC_TCL": str(out / "setRC.tcl"),
        "RCX_RULES": str(out / "rcx_patterns.rules"),
        "TRACKS_TCL": str(out / "openRoad/make_tracks.tcl"),
        "KLAYOUT_TECH_FILE": str(out / "KLayout/asap7.lyt"),
        "KLAYOUT_LAYER_FILE": str(out / "KLayout/asap7.lyp"),
        "PLACE_SITE": "asap7sc7p5t",
        "TAP_CELL": "TAPCELL_ASAP7_75t_R",
        "TIEHI_CELL": "TIEHIx1_ASAP7_75t_R",
        "TIELO_CELL": "TIELOx1_ASAP7_75t_R",
        "FILL_CELLS": [f"{name}_ASAP7_75t_{vt}" for vt in VTS
                       for name in ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")],
        "DONT_USE_CELLS": ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4*", "DFFLQ*", "DFFASRHQN*",
                           "DHL*", "DLL*"],
    }
    for corner in CORNERS:
        settings[f"LIB_{corner}"] = [str(out / path) for vt in VTS for path in library_files(vt, corner)]

    missing = []
    for key, value in settings.items():
        for item in value if isinstance(value, list) else [value]:
            if item.startswith(str(out)) and not (staging / Path(item).relative_to(out)).exists():
                missing.append(item)
    if missing:
        raise SystemExit("platform files missing:\n  " + "\n  ".join(missing))

    make_lines = ["# Platform file lists for the project's flow (RVT first, then LVT)\n"]
    tcl_lines = ["# Platform file lists for the project's flow (RVT first, then LVT)\n"]
    for key, value in settings.items():
        words = value if isinstance(value, list) else [value]
        make_lines.append(f"{key} := {' '.join(words)}\n")
        tcl_lines.append(f"set {key} [list {' '.join('{' + word + '}' for word in words)}]\n"
                         if isinstance(value, list) else f"set {key} {{{value}}}\n")
    (staging / "platform.mk").write_text("".join(make_lines))
    (staging / "platform.tcl").write_text("".join(tcl_lines))


def read_bytes(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as stream:
            return stream.read()
    return path.read_bytes()


def check(folder):
    faults = []
    files = [path for path in sorted(folder.rglob("*")) if path.is_file()]
    if not files:
        faults.append(f"{folder}: no files")
    for path in files:
        if SLVT_FILE.search(path.name):
            faults.append(f"{path}: SLVT file")
            continue
        found = SLVT_CELL.search(read_bytes(path))
        if found:
            faults.append(f"{path}: names {found.group().decode()}")
    return len(files), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=KIT)
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--check", type=Path, metavar="FOLDER", help="only look for SLVT files and cells in FOLDER")
    args = parser.parse_args()

    if args.check:
        count, faults = check(args.check)
        for fault in faults:
            print(fault, file=sys.stderr)
        print(f"{args.check}: {count} files, {len(faults)} with SLVT")
        return 1 if faults else 0

    if not (args.kit / "config.mk").is_file():
        print(f"{args.kit}: not an ASAP7 platform", file=sys.stderr)
        return 1

    out = Path(os.path.abspath(args.out))
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    kept, dropped, repeated = copy_kit(args.kit, staging)

    for path in sorted(staging.rglob("*")):
        if path.suffix in (".mk", ".tcl", ".cfg", ".cells", ".json", ".lyt") and path.is_file():
            drop_slvt_words(path)
        elif path.suffix == ".lef":
            drop_slvt_macros(path)
    patch_config(staging)
    write_ir_views(staging)
    write_manifest(staging, out)

    count, faults = check(staging)
    if faults:
        for fault in faults:
            print(fault, file=sys.stderr)
        return 1

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"{out}: {kept} files from {args.kit}, {dropped - repeated} SLVT files and {repeated} repeated"
          f" Liberty files left out, {count} checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
