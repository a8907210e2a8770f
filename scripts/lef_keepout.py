#!/usr/bin/env python3
"""Cut the north-east keep-out out of the abstract's whole-die obstructions."""
import argparse
import re
import sys

CUT_LAYERS = ("nwell", "pwell", "li1", "met1", "met2", "met3", "met4")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--size", type=float, required=True, help="keep-out edge in um")
    args = parser.parse_args()

    text = open(args.lef).read()
    size_match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs_match = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    if not size_match or not obs_match:
        sys.exit(f"lef_keepout: no SIZE or OBS in {args.lef}")
    width, height = (float(value) for value in size_match.groups())
    left = width - args.size
    bottom = height - args.size

    # WHOLE-DIE RECTANGLES
    body = obs_match.group(2)
    layer = None
    lines = []
    cut = set()
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in CUT_LAYERS:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if (x0, y0) == (0.0, 0.0) and abs(x1 - width) < 1e-3 and abs(y1 - height) < 1e-3:
                indent = line[:len(line) - len(line.lstrip())]
                lines.append(f"{indent}RECT  0 0 {width:g} {bottom:g} ;")
                lines.append(f"{indent}RECT  0 {bottom:g} {left:g} {height:g} ;")
                cut.add(layer)
                continue
        lines.append(line)

    missing = [name for name in CUT_LAYERS if name not in cut]
    if missing:
        sys.exit(f"lef_keepout: no whole-die obstruction on {' '.join(missing)} in {args.lef}")
    new_body = "\n".join(lines) + "\n"
    text = text[:obs_match.start(2)] + new_body + text[obs_match.end(2):]
    open(args.lef, "w").write(text)
    print(f"lef_keepout: keep-out {args.size:g} um cut from {len(cut)} layers")


if __name__ == "__main__":
    main()
