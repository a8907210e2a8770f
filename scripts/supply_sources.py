#!/usr/bin/env python3
"""Print sign-off feed points at both ends of each met5 supply strap of a DEF."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--inset", type=float, default=1.0, help="um from the strap's end")
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("supply_sources: no SPECIALNETS")
    stripe = re.compile(r"met5\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    for net in ("VDD", "VSS"):
        body = re.search(rf"^\s*-\s+{net}\b(.*?);", section.group(0), re.S | re.M)
        if not body:
            sys.exit(f"supply_sources: no net {net}")
        points = []
        for x1, y, x2, _ in stripe.findall(body.group(1)):
            x2 = x1 if x2 == "*" else x2
            west, east = sorted((int(x1), int(x2)))
            for x in (west / dbu + args.inset, east / dbu - args.inset):
                points.append(f'["met5", {x:.2f}, {int(y) / dbu:.2f}]')
        if not points:
            sys.exit(f"supply_sources: {net} has no met5 strap")
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
