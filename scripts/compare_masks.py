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
    """The layer's shapes under the top cell, or None where the GDS has none."""
    index = layout.find_layer(*MASKS[layer])
    if index is None or top.begin_shapes_rec(index).at_end():
        return None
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
    missing = 0
    for layer in MASKS:
        base = region(*layouts[0], layer, store)
        release = region(*layouts[1], layer, store)
        # Every layer of the stack has shapes in both layouts (cells, wires or
        # supply straps), so an empty layer means a GDS that lost it.
        for path, shapes in ((args.base, base), (args.release, release)):
            if shapes is None:
                number, datatype = MASKS[layer]
                print(f"compare_masks: FAIL layer {layer} ({number}/{datatype}) is missing from {path}")
                missing += 1
        difference = ((base or db.Region()) ^ (release or db.Region())).merged()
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
    if missing:
        print(f"compare_masks: FAIL {missing} layers missing")
    if failures or missing:
        sys.exit(1)
    print("compare_masks: every held layer is unchanged")


if __name__ == "__main__":
    main()
