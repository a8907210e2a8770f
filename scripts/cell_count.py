#!/usr/bin/env python3
"""Count the cells of a structural netlist, in all or by unit of the top."""

import argparse
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([\w$\\]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        instances = []
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
        modules[name] = instances
    return modules


def leaves(modules, name, memo):
    if name in memo:
        return memo[name]
    counts = Counter()
    for master, _ in modules.get(name, []):
        if master in modules:
            counts.update(leaves(modules, master, memo))
        else:
            counts[master] += 1
    memo[name] = counts
    return counts


def is_macro(master):
    return not master.startswith("sky130_fd_sc_hd__")


def summary(counts, areas):
    cells = sum(n for master, n in counts.items() if not is_macro(master))
    flops = sum(n for master, n in counts.items() if re.search(r"__s?df", master))
    area = sum(areas.get(master, 0.0) * n for master, n in counts.items() if not is_macro(master))
    macros = sum(n for master, n in counts.items() if is_macro(master))
    return cells, flops, area, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True, help="Liberty file for cell areas")
    parser.add_argument("--top", default="acq_decimator")
    parser.add_argument("--by-unit", action="store_true")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")
    memo = {}
    total = leaves(modules, args.top, memo)
    unknown = sorted(m for m in total if not is_macro(m) and m not in areas)
    if unknown:
        sys.exit(f"cell_count: no area for {', '.join(unknown)}")

    print(f"{'unit':24} {'cells':>8} {'flops':>7} {'area_um2':>11} {'macros':>6}")
    if args.by_unit:
        units = defaultdict(Counter)
        for master, name in modules[args.top]:
            unit = master if master in modules else "top"
            if master in modules:
                units[unit].update(leaves(modules, master, memo))
            else:
                units[unit][master] += 1
        for unit in sorted(units):
            cells, flops, area, macros = summary(units[unit], areas)
            print(f"{unit:24} {cells:8d} {flops:7d} {area:11.1f} {macros:6d}")
    cells, flops, area, macros = summary(total, areas)
    print(f"{'total':24} {cells:8d} {flops:7d} {area:11.1f} {macros:6d}")


if __name__ == "__main__":
    main()
