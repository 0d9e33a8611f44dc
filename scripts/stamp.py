#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(inputs, settings):
    total = hashlib.sha256()
    for text in settings:
        total.update(b"setting\0" + text.encode() + b"\0")
    for path in inputs:
        files = sorted(item for item in path.rglob("*") if item.is_file()) if path.is_dir() else [path]
        for item in files:
            total.update(b"file\0" + str(item).encode() + b"\0")
            total.update(hashlib.sha256(item.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path, help="files, or folders taken whole")
    parser.add_argument("--setting", action="append", default=[],
                        help="a value that counts like an input, such as a variable's text")
    args = parser.parse_args()

    missing = [str(path) for path in args.inputs if not path.exists()]
    if missing:
        print(f"{args.stamp}: missing inputs: {' '.join(missing)}", file=sys.stderr)
        return 1

    # files are hashed in the order given, so a reordered list counts as a change
    value = digest(args.inputs, args.setting) + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == value:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(value)
    print(f"{args.stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
