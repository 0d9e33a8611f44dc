#!/usr/bin/env python3
"""Cells of two GDS files compared shape by shape and instance by instance. Every cell of the first must
be in the second unchanged, except the cells named as changed; cells that only the second has are
listed."""

import argparse
import hashlib
import sys

import klayout.db as kdb


def cell_digests(path):
    layout = kdb.Layout()
    layout.read(path)
    digests = {}
    for cell in layout.each_cell():
        items = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                items.append(f"{info.layer}/{info.datatype} {shape}")
        for instance in cell.each_inst():
            items.append(f"inst {layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                         f"{instance.na} {instance.nb} {instance.a} {instance.b}")
        digest = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
        digests[cell.name] = (digest, len(items))
    return digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--changed-cell", action="append", default=[], help="a cell that may differ")
    args = parser.parse_args()

    released = cell_digests(args.released)
    changed = cell_digests(args.changed)
    misses = []
    for name, (digest, count) in sorted(released.items()):
        if name not in changed:
            misses.append(f"{name}: missing")
        elif changed[name][0] != digest and name not in args.changed_cell:
            misses.append(f"{name}: {count} shapes and instances before, {changed[name][1]} now, not equal")
    for name in args.changed_cell:
        if name not in released or name not in changed:
            misses.append(f"{name}: named as changed but not in both files")
        else:
            state = "differs" if released[name][0] != changed[name][0] else "is equal"
            print(f"{name} {state} ({released[name][1]} shapes and instances before, {changed[name][1]} now)")
    new = sorted(set(changed) - set(released))
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{len(released)} cells compared, {len(new)} new ({' '.join(new) or 'none'}): "
          + ("fail" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
