#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, or write a copy with one chain cut."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 4
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
# Single-input cells that repair may put on a chain link, with their polarity.
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufinv|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read(path):
    text = Path(path).read_text()
    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            if net and pin not in ("Q", "X", "Y"):
                loads[net].append((name, pin))
    return text, cells, loads


def successors(net, cells, loads, inverted, seen):
    # Scan data pins and the scan outputs reached from a net through
    # buffers and inverters, each with its polarity.
    found = []
    if re.fullmatch(r"scan_out\[\d\]", net):
        found.append((net, inverted))
    for name, pin in loads.get(net, []):
        master, pins, _ = cells[name]
        if SCAN_FLOP.match(master) and pin == "SCD":
            found.append((name, inverted))
        elif PASS_THROUGH.match(master) and pin == "A" and name not in seen:
            seen.add(name)
            output = pins.get("X") or pins.get("Y")
            if not output:
                continue
            flip = "inv" in master
            found.extend(successors(output, cells, loads, inverted ^ flip, seen))
    return found


def trace(chain, cells, loads):
    flops = []
    inverted = False
    net = f"scan_in[{chain}]"
    while True:
        found = successors(net, cells, loads, inverted, set())
        if len(found) != 1:
            sys.exit(f"scan_chains: chain {chain} after {len(flops)} flops reaches {len(found)} scan inputs: {found[:4]}")
        name, inverted = found[0]
        if name.startswith("scan_out"):
            if name != f"scan_out[{chain}]":
                sys.exit(f"scan_chains: chain {chain} ends at {name}")
            return flops, inverted
        if name in flops:
            sys.exit(f"scan_chains: chain {chain} meets {name} twice")
        flops.append(name)
        net = cells[name][1]["Q"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cut", type=int, help="chain whose middle link is tied low in the copy")
    parser.add_argument("--copy", help="netlist to write with the cut")
    args = parser.parse_args()

    text, cells, loads = read(args.netlist)
    plusargs = []
    for chain in range(CHAINS):
        flops, inverted = trace(chain, cells, loads)
        print(f"# chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}", file=sys.stderr)
        plusargs.append(f"+length{chain}={len(flops)} +invert{chain}={int(inverted)}")
        if args.cut == chain:
            middle = flops[len(flops) // 2]
            start, end = cells[middle][2]
            body = re.sub(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SCD(1'b0)", text[start:end], count=1)
            Path(args.copy).write_text(text[:start] + body + text[end:])
            print(f"# chain {chain} cut at {middle}", file=sys.stderr)
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
