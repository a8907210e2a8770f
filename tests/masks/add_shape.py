#!/usr/bin/env python3
"""Write a copy of a GDS with one rectangle added to a layer of its top cell."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(prog="add_shape")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, such as 71/20")
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    number, datatype = (int(value) for value in args.layer.split("/"))
    x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
    top = layout.cell(args.top)
    top.shapes(layout.layer(number, datatype)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(args.out)
    print(f"add_shape: {args.layer} box {args.box} added to {args.top} in {args.out}")


if __name__ == "__main__":
    main()
