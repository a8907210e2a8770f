#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEDGER = re.compile(
    r"^hold_ledger (?P<stage>\w+): margin (?P<margin>[-\d.]+), ends below it before the call (?P<below>\d+), "
    r"hold cells (?P<cells>\d+) \((?P<area>[\d.]+) um2\), resized (?P<resized>\d+) \((?P<resize_area>[-+\d.]+) um2\), "
    r"padded pins (?P<pins>\d+) reaching (?P<ends>\d+) ends: for ends below the margin (?P<for_below>\d+), "
    r"all ends met it (?P<met>\d+), met it by the estimate before hold repair (?P<met_estimate>\d+)(?P<note>.*)$")


def read_ledger(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise ValueError(f"can't read {path}: {error.strerror}")
    if len(lines) != 1:
        raise ValueError(f"{path} holds {len(lines)} lines, expected one ledger line")
    match = LEDGER.match(lines[0])
    if not match:
        raise ValueError(f"{path}: unparsed line: {lines[0]}")
    return match.groupdict()


def main():
    parser = argparse.ArgumentParser(prog="hold_report")
    parser.add_argument("--ceiling", type=int, required=True, help="most hold cells over all stages")
    parser.add_argument("ledgers", nargs="+")
    args = parser.parse_args()

    failures = []
    total_cells = 0
    total_area = 0.0
    print("hold_report stage  margin  below  cells  area_um2  resized  resize_um2  padded_pins  met_margin")
    for path in args.ledgers:
        try:
            ledger = read_ledger(path)
        except ValueError as error:
            print(f"hold_report: FAIL {error}")
            failures.append(str(error))
            continue
        cells = int(ledger["cells"])
        total_cells += cells
        total_area += float(ledger["area"]) + float(ledger["resize_area"])
        print(f"hold_report {ledger['stage']:5s}  {float(ledger['margin']):6.3f}  {int(ledger['below']):5d}  {cells:5d}  "
              f"{float(ledger['area']):8.1f}  {int(ledger['resized']):7d}  {float(ledger['resize_area']):+10.1f}  "
              f"{int(ledger['pins']):11d}  {int(ledger['met']):10d}{ledger['note']}")
        if int(ledger["met"]):
            failures.append(f"{ledger['stage']}: {ledger['met']} padded pins reach only ends that met the margin")
    print(f"hold_report total hold cells {total_cells} (ceiling {args.ceiling}), area {total_area:.1f} um2 with resizes")
    if total_cells > args.ceiling:
        failures.append(f"{total_cells} hold cells over the ceiling of {args.ceiling}")
    for failure in failures:
        print(f"hold_report: FAIL {failure}")
    if failures:
        return 1
    print("hold_report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
