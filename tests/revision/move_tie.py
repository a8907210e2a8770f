#!/usr/bin/env python3
"""Write a copy of a flat netlist with one REVISION bit moved to the other output of its tie cell."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BITS = 16
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
TIE_PINS = ("HI", "LO")
INSTANCE = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M | re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")


def fail(text):
    print(f"move_tie: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    # Writers differ in how they escape a flat name, with or without a
    # backslash before each bracket.
    return name.strip().replace("\\", "")


def tie_name(bit):
    return f"u_apb_regs.u_revision.g_bit[{bit}].u_tie"


def read(text):
    ties = defaultdict(list)
    references = defaultdict(int)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        if plain(name).startswith("u_apb_regs.u_revision.g_bit["):
            ties[plain(name)].append((master, pins, match.span(3)))
        for pin, net in pins.items():
            if net:
                references[plain(net)] += 1
    for match in ASSIGN.finditer(text):
        for net in NET.findall(match.group(1)):
            references[plain(re.sub(r"\s+", "", net))] += 1
    return ties, references


def used_pin(bit, ties, references):
    found = ties.get(tie_name(bit), [])
    if len(found) != 1:
        fail(f"bit {bit}: {len(found)} instances named {tie_name(bit)}, expected 1")
    master, pins, span = found[0]
    if master != TIE_MASTER:
        fail(f"bit {bit}: {tie_name(bit)} is a {master}, not a {TIE_MASTER}")
    unknown = set(pins) - set(TIE_PINS)
    if unknown:
        fail(f"bit {bit}: {tie_name(bit)} has pins {sorted(unknown)}")
    # A net that appears again elsewhere has a load. The open output's net
    # appears only on the tie cell, or the pin is left empty.
    loaded = [pin for pin in TIE_PINS if pins.get(pin) and references[plain(pins[pin])] > 1]
    if len(loaded) != 1:
        fail(f"bit {bit}: {len(loaded)} outputs of {tie_name(bit)} drive a load ({pins}), expected 1")
    return loaded[0], pins, span


def value_of(text):
    ties, references = read(text)
    value = 0
    for bit in range(BITS):
        pin, _, _ = used_pin(bit, ties, references)
        value |= (pin == "HI") << bit
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--bit", type=int, required=True, help="REVISION bit to move, 0 to 15")
    parser.add_argument("--out", required=True, help="the copy to write")
    arguments = parser.parse_args()
    if not 0 <= arguments.bit < BITS:
        fail(f"bit {arguments.bit} is outside 0 to {BITS - 1}")

    text = Path(arguments.netlist).read_text()
    before = value_of(text)
    ties, references = read(text)
    pin, pins, span = used_pin(arguments.bit, ties, references)
    other = "LO" if pin == "HI" else "HI"
    net = pins[pin]

    # The previously used output is left open.
    moved = {other: net, pin: ""}
    body = "\n" + ",\n".join(f"    .{name}({moved[name]})" for name in TIE_PINS) + "\n  "
    copy = text[:span[0]] + body + text[span[1]:]

    after = value_of(copy)
    if after != before ^ (1 << arguments.bit):
        fail(f"the copy reads 0x{after:08x} by its ties, expected 0x{before ^ (1 << arguments.bit):08x}")
    Path(arguments.out).write_text(copy)
    print(f"move_tie: bit {arguments.bit} moved from {pin} to {other} (net {net}), "
          f"0x{before:08x} becomes 0x{after:08x}", file=sys.stderr)
    print(f"{after:08x}")


if __name__ == "__main__":
    main()
