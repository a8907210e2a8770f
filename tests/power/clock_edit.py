#!/usr/bin/env python3
"""Write a copy of a flat netlist with one SRAM clock gate held on, or with the SRAM clock override tie moved to its high output."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_MASTER = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
TIE_NAME = "u_sram_clock_tie.u_tie"
TIE_PINS = ("HI", "LO")
INSTANCE = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?);", re.M | re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


def fail(text):
    print(f"clock_edit: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    # Writers differ in how they escape a flat name, with or without a
    # backslash before each bracket.
    return name.strip().replace("\\", "")


def gate_name(bank, port):
    return f"g_bank[{bank}].u_bank_port.u_sram.u_clk{port}_gate.u_cell"


def instances(text, name):
    found = []
    for match in INSTANCE.finditer(text):
        master, instance, body = match.groups()
        if master not in KEYWORDS and plain(instance) == name:
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
            found.append((master, pins, match.span(3)))
    return found


def only_instance(text, name):
    found = instances(text, name)
    if len(found) != 1:
        fail(f"{len(found)} instances named {name}, expected 1")
    return found[0]


def references(text):
    count = defaultdict(int)
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        for _, net in PIN.findall(match.group(3)):
            if net:
                count[plain(net)] += 1
    for match in ASSIGN.finditer(text):
        for net in NET.findall(match.group(1)):
            count[plain(re.sub(r"\s+", "", net))] += 1
    return count


def rewrite(text, span, pins):
    body = "\n" + ",\n".join(f"    .{pin}({net})" for pin, net in pins.items()) + "\n  "
    return text[:span[0]] + body + text[span[1]:]


def gate_on(text, bank, port, pin):
    name = gate_name(bank, port)
    master, pins, span = only_instance(text, name)
    if not GATE_MASTER.match(master):
        fail(f"{name} is a {master}, not a clock gate")
    enable = pins.get(pin, "")
    if not enable:
        fail(f"{name} has no net on {pin}")
    if re.fullmatch(r"1'b[01]", enable):
        fail(f"{name} already has {pin} tied to {enable}")
    pins[pin] = "1'b1"
    copy = rewrite(text, span, pins)

    if only_instance(copy, name)[1].get(pin) != "1'b1":
        fail(f"the copy does not hold {pin} of {name} at 1'b1")
    return copy, f"{name} {pin} moved from {enable} to 1'b1"


def used_output(text):
    master, pins, span = only_instance(text, TIE_NAME)
    if master != TIE_MASTER:
        fail(f"{TIE_NAME} is a {master}, not a {TIE_MASTER}")
    unknown = set(pins) - set(TIE_PINS)
    if unknown:
        fail(f"{TIE_NAME} has pins {sorted(unknown)}")

    # A net that appears again elsewhere has a load. The open output's net
    # appears only on the tie cell, or the pin is left empty.
    count = references(text)
    loaded = [pin for pin in TIE_PINS if pins.get(pin) and count[plain(pins[pin])] > 1]
    if len(loaded) != 1:
        fail(f"{len(loaded)} outputs of {TIE_NAME} drive a load ({pins}), expected 1")
    return loaded[0], pins, span


def move_tie(text):
    pin, pins, span = used_output(text)
    if pin != "LO":
        fail(f"{TIE_NAME} already drives its load from {pin}")
    moved = {"HI": pins["LO"], "LO": pins.get("HI", "")}
    copy = rewrite(text, span, moved)

    if used_output(copy)[0] != "HI":
        fail(f"the copy does not drive the load of {TIE_NAME} from HI")
    return copy, f"{TIE_NAME} load net {pins['LO']} moved from LO to HI"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="the copy to write")
    edits = parser.add_mutually_exclusive_group(required=True)
    edits.add_argument("--gate-on", nargs=2, type=int, metavar=("BANK", "PORT"),
                       help="hold the clock gate of this SRAM bank and port on")
    edits.add_argument("--move-tie", action="store_true", help="move the override tie to its high output")
    parser.add_argument("--pin", choices=("GATE", "SCE"), default="GATE",
                        help="the gate's input held high by --gate-on: the enable, or the test enable")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    if arguments.gate_on:
        bank, port = arguments.gate_on
        if not (0 <= bank < 8 and port in (0, 1)):
            fail(f"bank {bank} port {port} is not an SRAM clock pin")
        copy, change = gate_on(text, bank, port, arguments.pin)
    else:
        copy, change = move_tie(text)
    Path(arguments.out).write_text(copy)
    print(f"clock_edit: {change}")


if __name__ == "__main__":
    main()
