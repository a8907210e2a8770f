#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BITS = 16
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
WRAPPER = "u_apb_regs.u_revision."
TIE_NAME = re.compile(r"^u_apb_regs\.u_revision\.g_bit\[(\d+)\]\.u_tie$")
READ_REGISTER = re.compile(r"^u_apb_regs\.prdata\[(\d+)\](\$.*)?$")
READ_PIN = "D"
LOADS = {"input", "inout"}
DRIVERS = {"output", "inout"}
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


class CheckError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    header = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{')
    direction = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error.strerror}")
        stack = []
        for line in lines:
            opens = line.count("{")
            match = header.match(line)
            if match:
                group, name = match.group(1), match.group(2).strip().strip('"')
                cell = next((n for g, n in stack if g == "cell"), None)
                stack.append((group, name))
                opens -= 1
                if group == "cell":
                    cells[name] = {"pins": {}, "sequential": False}
                elif group == "pg_pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["pins"][name] = "supply"
                elif cell is not None and group in SEQUENTIAL_GROUPS:
                    cells[cell]["sequential"] = True
            else:
                found = direction.match(line)
                if found and len(stack) >= 2 and stack[-1][0] in ("pin", "bus") and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["pins"][stack[-1][1]] = found.group(1)
            stack.extend([("", "")] * opens)
            for _ in range(line.count("}")):
                if not stack:
                    raise CheckError(f"unbalanced braces in {path}")
                stack.pop()
        if stack:
            raise CheckError(f"unbalanced braces in {path}")
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


# NETLIST
def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup != "skip":
            tokens.append((match.lastgroup, match.group(match.lastgroup), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"can't parse {path} line {line}")
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error.strerror}")
        self.tokens = tokenize(self.text, path)
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.constants = set()
        self.modules = []
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{message} at {self.path} line {line}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        return int(value)

    def parse(self):
        while self.index < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"expected 'module', found '{self.peek()}'")
            self.take("module")
            if self.modules:
                self.fail("more than one module, the netlist is not flat")
            self.modules.append(self.identifier())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    if self.peek() in ("input", "output", "inout"):
                        self.fail("ports declared in the module header are not read")
                    self.take()
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if not self.modules:
            raise CheckError(f"no module in {self.path}")

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            if self.peek() in ("wire", "reg", "logic"):
                self.take()
            bits = self.declared_range()
            while True:
                name = self.identifier()
                self.ranges[name] = bits
                if keyword in ("input", "output", "inout"):
                    for bit in self.expand(name, bits):
                        self.ports[bit] = keyword
                if keyword in ("supply0", "supply1"):
                    self.constants.update(self.expand(name, bits))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take("assign")
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                for target, source in zip(left, right):
                    if source is None:
                        self.constants.add(self.find(target))
                    else:
                        self.join(target, source)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        else:
            self.instance()

    def instance(self):
        master = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connection by position on {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            _, value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def expand(self, name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    # Bits of an expression, most significant first; None stands for a constant bit.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind, value = self.take()
        if kind == "number":
            match = re.match(r"(\d*)'", value)
            if not match:
                self.fail(f"unsized constant {value}")
            return [None] * int(match.group(1) or 1)
        if kind not in ("name", "escaped"):
            self.fail(f"expected a net, found '{value}'")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.expand(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        return self.expand(value, self.ranges.get(value))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second
            if first in self.constants:
                self.constants.add(second)


# CONNECTIVITY
def build_connectivity(netlist):
    pins_on_net = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if bit is not None:
                    pins_on_net[netlist.find(bit)].append((name, pin, position))
    ports_on_net = defaultdict(list)
    for bit, direction in netlist.ports.items():
        ports_on_net[netlist.find(bit)].append((bit, direction))
    return pins_on_net, ports_on_net


def pin_direction(cells, netlist, instance, pin):
    master = netlist.instances[instance][0]
    if master not in cells:
        raise CheckError(f"no Liberty cell {master} for {instance}")
    direction = cells[master]["pins"].get(pin)
    if direction is None:
        raise CheckError(f"Liberty cell {master} has no pin {pin} ({instance})")
    return direction


def trace(net, cells, netlist, pins_on_net, ports_on_net):
    registers = []
    ports = []
    seen = {net}
    front = [net]
    while front:
        following = []
        for current in front:
            ports.extend(bit for bit, direction in ports_on_net.get(current, []) if direction != "input")
            for instance, pin, _ in pins_on_net.get(current, []):
                if pin_direction(cells, netlist, instance, pin) not in LOADS:
                    continue
                master = netlist.instances[instance][0]
                if cells[master]["sequential"]:
                    registers.append((instance, pin))
                    continue
                for other, bits in netlist.instances[instance][1].items():
                    if pin_direction(cells, netlist, instance, other) not in DRIVERS:
                        continue
                    for bit in bits:
                        if bit is None:
                            continue
                        bit = netlist.find(bit)
                        if bit not in seen:
                            seen.add(bit)
                            following.append(bit)
        front = following
    return sorted(set(registers)), sorted(set(ports))


def drivers(net, cells, netlist, pins_on_net, ports_on_net):
    found = [f"{instance}/{pin}" for instance, pin, _ in pins_on_net.get(net, [])
             if pin_direction(cells, netlist, instance, pin) in DRIVERS]
    found += [f"port {bit}" for bit, direction in ports_on_net.get(net, []) if direction != "output"]
    return found


# CHECK
def check(netlist, cells, expected):
    failures = []
    lines = []
    pins_on_net, ports_on_net = build_connectivity(netlist)

    ties = {}
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith(WRAPPER):
            continue
        match = TIE_NAME.match(name)
        if not match or not 0 <= int(match.group(1)) < BITS:
            failures.append(f"instance {name} ({master}) in the revision wrapper is not a tie cell of a bit")
            continue
        if master != TIE_MASTER:
            failures.append(f"{name} is a {master}, not a {TIE_MASTER}")
            continue
        ties[int(match.group(1))] = name

    value = 0
    for bit in range(BITS):
        if bit not in ties:
            failures.append(f"bit {bit} has no tie cell")
            lines.append(f"bit {bit:2d} missing")
            continue
        name = ties[bit]
        connected = []
        for pin in ("HI", "LO"):
            for net in netlist.instances[name][1].get(pin, []):
                if net is None:
                    continue
                net = netlist.find(net)
                others = [entry for entry in pins_on_net[net] if entry[0] != name or entry[1] != pin]
                if others or ports_on_net.get(net):
                    connected.append((pin, net))
        extra = set(netlist.instances[name][1]) - {"HI", "LO"}
        if extra:
            failures.append(f"bit {bit} tie cell has pins {', '.join(sorted(extra))}")
        if len(connected) != 1:
            failures.append(f"bit {bit} tie cell has {len(connected)} outputs connected, not 1")
            lines.append(f"bit {bit:2d} {name} outputs connected {len(connected)}")
            continue
        pin, net = connected[0]
        if net in netlist.constants:
            failures.append(f"bit {bit} net {net} is also tied to a constant")
        sources = drivers(net, cells, netlist, pins_on_net, ports_on_net)
        if sources != [f"{name}/{pin}"]:
            failures.append(f"bit {bit} net {net} has drivers {', '.join(sources)}")
        if pin == "HI":
            value |= 1 << bit
        registers, ports = trace(net, cells, netlist, pins_on_net, ports_on_net)
        reached = [f"{instance}/{register_pin}" for instance, register_pin in registers]
        lines.append(f"bit {bit:2d} {pin} net {net} reaches {' '.join(reached + ports) or 'nothing'}")
        for port in ports:
            failures.append(f"bit {bit} reaches output port {port}")
        if len(registers) != 1:
            failures.append(f"bit {bit} reaches {len(registers)} registers, not 1")
            continue
        instance, register_pin = registers[0]
        match = READ_REGISTER.match(instance)
        if not match or int(match.group(1)) != bit or register_pin != READ_PIN:
            failures.append(f"bit {bit} reaches {instance}/{register_pin}, not u_apb_regs.prdata[{bit}]/{READ_PIN}")

    if value != expected:
        failures.append(f"value 0x{value:04X} differs from the expected 0x{expected:04X}")
    return lines, value, failures


def main():
    parser = argparse.ArgumentParser(prog="check_revision")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--lib", required=True, action="append", help="Liberty file, once a file")
    parser.add_argument("--expect", required=True, type=lambda text: int(text, 0), help="revision value, such as 0x0100")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        netlist = Netlist(args.netlist)
        lines, value, failures = check(netlist, cells, args.expect)
    except CheckError as error:
        print(f"check_revision: FAIL {error}")
        sys.exit(1)
    for line in lines:
        print(f"check_revision: {line}")
    print(f"check_revision: value 0x{value:04X}")
    for failure in failures:
        print(f"check_revision: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_revision: pass")


if __name__ == "__main__":
    main()
