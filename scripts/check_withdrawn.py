#!/usr/bin/env python3
"""Fail if a withdrawn SRAM shape appears in a netlist, DEF, LEF set or GDS."""

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = ["sky130_sram_2kbyte_1rw1r_32x512_8"]

# Views whose contents are read. Anything else under a folder is still
# checked by its file name.
SUFFIXES = {".v", ".sv", ".def", ".lef", ".tlef", ".gds", ".gds2", ".lib",
            ".spice", ".cdl", ".mk", ".tcl", ".txt", ".json", ".sdc", ".odb"}


def open_view(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rb")
    return open(path, "rb")


def scan(path, needles):
    # A name is matched in text views and in the structure names of a GDS
    # stream, which hold it as plain ASCII.
    handle = open_view(path)
    found = []
    tail = b""
    longest = max(len(needle) for needle in needles)
    with handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            window = tail + block
            for needle in needles:
                if needle in window and needle.decode() not in found:
                    found.append(needle.decode())
            tail = window[-longest:]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", type=Path,
                        help="files or folders to scan")
    args = parser.parse_args()

    needles = [name.encode() for name in WITHDRAWN]
    hits = []
    scanned = 0
    for root in args.paths:
        if not root.exists():
            print(f"check_withdrawn: {root} does not exist")
            return 2
        files = [root] if root.is_file() else sorted(p for p in root.rglob("*") if p.is_file())
        for path in files:
            if any(name in path.name for name in WITHDRAWN):
                hits.append(f"{path}: file name")
            suffix = Path(path.stem).suffix if path.suffix == ".gz" else path.suffix
            if suffix not in SUFFIXES:
                continue
            try:
                found = scan(path, needles)
            except OSError as error:
                print(f"check_withdrawn: can't read {path}: {error}")
                return 2
            scanned += 1
            hits.extend(f"{path}: {name}" for name in found)

    if scanned == 0:
        print("check_withdrawn: no view was scanned")
        return 2
    for hit in hits:
        print(f"WITHDRAWN {hit}")
    print(f"check_withdrawn: {scanned} views scanned, {len(hits)} withdrawn shapes")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
