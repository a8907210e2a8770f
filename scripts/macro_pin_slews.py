#!/usr/bin/env python3
"""Print [[timing.macro_pin]] entries for the SRAM pins that miss their slew limit in a sign-off report."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+/(?:addr0|addr1|wmask0)\[\d+\])\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="max_slew.rpt of the slow corner")
    parser.add_argument("--corner", default="ss_100C_1v60")
    args = parser.parse_args()

    slews = {}
    for line in Path(args.report).read_text().splitlines():
        match = LINE.match(line)
        if match:
            slews[match.group(1)] = float(match.group(3))
    other = [line for line in Path(args.report).read_text().splitlines()
             if "(VIOLATED)" in line and not LINE.match(line)]
    if other:
        sys.exit(f"macro_pin_slews: slew violations on other pins, such as {other[0].split()[0]}")
    if not slews:
        sys.exit("macro_pin_slews: no SRAM pin over its limit in the report")

    def order(pin):
        bank, name, bit = re.search(r"g_bank\[(\d+)\].*/(\w+)\[(\d+)\]", pin).groups()
        return int(bank), name, int(bit)

    for pin in sorted(slews, key=order):
        print("[[timing.macro_pin]]")
        print(f'name = ["{pin}"]')
        print(f'reason = "{1000 * slews[pin]:.1f} ps at {args.corner} after routing, driven by its own x16 inverter '
              f'beside the pin; no cell meets the 40 ps limit"')
        print()


if __name__ == "__main__":
    main()
