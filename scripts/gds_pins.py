#!/usr/bin/env python3
"""Copy the top cell's pin shapes from datatype 16 to the drawn metal, datatype 20."""

import argparse
import sys

import klayout.db as db

# sky130 GDS layer numbers of li1 and met1 to met5
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PIN = 16
DRAWN = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.source}")

    copied = 0
    for number, name in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawn = layout.layer(number, DRAWN)
        for shape in top.shapes(pin).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"gds_pins: {args.top} has no pin shape on datatype {PIN}")
    layout.write(args.target)
    print(f"gds_pins: {copied} pin shapes of {args.top} copied to datatype {DRAWN}")


if __name__ == "__main__":
    main()
