#!/usr/bin/env python3
"""Write a stage's input hash, touching the file only when the hash changes.

make compares dates, so a stage that depends on this file is redone when the
content of its inputs changes, and not when they are only touched.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--var", action="append", default=[],
                        help="NAME=VALUE setting that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in sorted(args.var):
        digest.update(f"var {setting}\n".encode())
    for path in sorted(set(args.inputs)):
        if not path.is_file():
            print(f"stamp: input {path} is missing", file=sys.stderr)
            return 1
        digest.update(f"file {path}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == line:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
