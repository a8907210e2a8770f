#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# Drawing layers of the metal stack (GDS layer/datatype of the kit).
MASKS = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}


def region(layout, top, layer, store):
    index = layout.find_layer(*MASKS[layer])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(prog="compare_masks")
    parser.add_argument("--base", required=True, help="GDS of the release whose masks are kept")
    parser.add_argument("--release", required=True, help="GDS of the metal-only release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", required=True, help="layers whose merged shapes must not change, comma-separated")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    held = args.held.split(",")
    unknown = [layer for layer in held if layer not in MASKS]
    if unknown:
        print(f"compare_masks: FAIL unknown layers {', '.join(unknown)}")
        sys.exit(1)

    layouts = []
    for path in (args.base, args.release):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"compare_masks: FAIL can't read {path}: {error}")
            sys.exit(1)
        top = layout.cell(args.top)
        if top is None:
            print(f"compare_masks: FAIL {path} has no cell {args.top}")
            sys.exit(1)
        layouts.append((layout, top))

    # Deep regions keep the cell hierarchy, so that only the top cell's own
    # wires are flattened.
    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = 0
    changed = []
    for layer in MASKS:
        base = region(*layouts[0], layer, store)
        release = region(*layouts[1], layer, store)
        difference = (base ^ release).merged()
        area = difference.area() / 1e6
        state = "same" if difference.is_empty() else "differs"
        print(f"compare_masks: {layer} {state}, {difference.count()} shapes, {area:.4f} um2 of difference")
        if not difference.is_empty():
            changed.append(layer)
            if layer in held:
                failures += 1
    print(f"compare_masks: masks changed: {', '.join(changed) if changed else 'none'}")
    if failures:
        print(f"compare_masks: FAIL {failures} held layers differ")
        sys.exit(1)
    print("compare_masks: every held layer is unchanged")


if __name__ == "__main__":
    main()
