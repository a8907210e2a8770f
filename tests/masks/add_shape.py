#!/usr/bin/env python3
"""Write a copy of a GDS with one rectangle added to a layer of its top cell,
or with every shape of a layer removed (--remove)."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(prog="add_shape")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, such as 71/20")
    parser.add_argument("--box", help="x1,y1,x2,y2 in um")
    parser.add_argument("--untouched", action="store_true",
                        help="fail unless the box touches no shape of the layer (such as a pin), in any cell")
    parser.add_argument("--remove", action="store_true", help="remove every shape of the layer, in every cell")
    args = parser.parse_args()
    if args.remove == (args.box is not None):
        parser.error("give either --box or --remove")

    layout = db.Layout()
    layout.read(args.gds)
    number, datatype = (int(value) for value in args.layer.split("/"))
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"add_shape: {args.gds} has no cell {args.top}")
    index = layout.layer(number, datatype)
    if args.remove:
        removed = 0
        for cell in layout.each_cell():
            removed += cell.shapes(index).size()
            cell.shapes(index).clear()
        if not removed:
            raise SystemExit(f"add_shape: {args.layer} has no shapes in {args.gds}")
        layout.write(args.out)
        print(f"add_shape: {args.layer} removed ({removed} shapes) from {args.out}")
        return

    box = db.DBox(*(float(value) for value in args.box.split(",")))
    if args.untouched:
        touching = top.begin_shapes_rec_touching(index, box)
        if not touching.at_end():
            raise SystemExit(f"add_shape: box {args.box} touches a shape of {args.layer}")
    top.shapes(index).insert(box)
    layout.write(args.out)
    print(f"add_shape: {args.layer} box {args.box} added to {args.top} in {args.out}")


if __name__ == "__main__":
    main()
