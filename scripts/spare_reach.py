#!/usr/bin/env python3
"""Delay of a spare gate put into a path, against the distance to its cluster."""
import argparse
import re
import sys

# WIRE
# The worst signal layer of the platform's estimate: met3 capacitance and
# met1 resistance, per um.
WIRE_CAP_PF = 2.14962e-4
WIRE_RES_KOHM = 8.929e-4

# The late derate of sign-off's 5% OCV.
DERATE = 1.05

DRIVER = "sky130_fd_sc_hd__nand2_1"
DRIVER_LOAD_PF = 0.005
DRIVER_SLEW_NS = 0.15
LOAD_PIN_PF = 0.0025


def read_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find('cell ("%s")' % name)
        if start < 0:
            sys.exit("spare_reach: %s is not in %s" % (name, path))
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    cells[name] = text[start:index]
                    break
    return cells


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(body, kind):
    match = re.search(kind + r'\s*\("[^"]*"\)\s*\{(.*?)\}', body, re.S)
    if not match:
        sys.exit("spare_reach: no %s table" % kind)
    inner = match.group(1)
    slews = numbers(re.search(r'index_1\s*\("([^"]*)"\)', inner).group(1))
    loads = numbers(re.search(r'index_2\s*\("([^"]*)"\)', inner).group(1))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", inner, re.S).group(1))]
    return slews, loads, rows


def lookup(grid, slew, load):
    slews, loads, rows = grid

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    tx = (slew - slews[i]) / (slews[i + 1] - slews[i])
    ty = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * ty
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * ty
    return low + (high - low) * tx


def arcs(cell):
    """Every arc into the cell's output, as (rise, fall, rise slew, fall slew)."""
    pin = re.search(r'pin \("(?:Y|X)"\)\s*\{(.*)', cell, re.S).group(1)
    found = []
    for group in re.split(r"timing\s*\(\)\s*\{", pin)[1:]:
        found.append({kind: table(group, kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")})
    return found


def stage(cell, slew, load):
    delay = 0.0
    out_slew = 0.0
    for arc in cell:
        delay = max(delay, lookup(arc["cell_rise"], slew, load), lookup(arc["cell_fall"], slew, load))
        out_slew = max(out_slew, lookup(arc["rise_transition"], slew, load), lookup(arc["fall_transition"], slew, load))
    return delay, out_slew


def input_cap(cell_text):
    caps = []
    for match in re.finditer(r'pin \("([A-Z0-9_]+)"\)\s*\{(.*?)\n\s*\}', cell_text, re.S):
        body = match.group(2)
        if re.search(r"direction\s*:\s*\"?input", body):
            cap = re.search(r"\bcapacitance\s*:\s*([\d.eE-]+)", body)
            if cap:
                caps.append(float(cap.group(1)))
    if not caps:
        sys.exit("spare_reach: no input capacitance found")
    return max(caps)


def cost(cells, spare, length):
    driver = arcs(cells[DRIVER])
    gate = arcs(cells[spare])
    wire_cap = WIRE_CAP_PF * length
    wire_res = WIRE_RES_KOHM * length

    # The path's own driver takes the wire out and the spare's input.
    base, _ = stage(driver, DRIVER_SLEW_NS, DRIVER_LOAD_PF)
    loaded, out_slew = stage(driver, DRIVER_SLEW_NS, DRIVER_LOAD_PF + wire_cap + input_cap(cells[spare]))
    out_wire = wire_res * (wire_cap / 2 + input_cap(cells[spare]))

    # The spare drives the wire back to the load.
    spare_delay, _ = stage(gate, out_slew, wire_cap + LOAD_PIN_PF)
    back_wire = wire_res * (wire_cap / 2 + LOAD_PIN_PF)
    return DERATE * (loaded - base + out_wire + spare_delay + back_wire)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty at the slow corner")
    parser.add_argument("--periods", default="13.333,10.0")
    parser.add_argument("--lengths", default="0,50,100,150,200")
    args = parser.parse_args()

    spares = ["inv_2", "nand2_2", "nor2_2", "and2_2", "or2_2", "xor2_2", "xnor2_2", "mux2_2", "a21oi_2", "o21ai_2"]
    names = ["sky130_fd_sc_hd__" + spare for spare in spares]
    cells = read_cells(args.lib, [DRIVER] + names)
    lengths = [float(value) for value in args.lengths.split(",")]
    periods = [float(value) for value in args.periods.split(",")]

    print("spare      " + "".join("%8g um" % length for length in lengths))
    worst = [0.0] * len(lengths)
    for spare, name in zip(spares, names):
        delays = [cost(cells, name, length) for length in lengths]
        worst = [max(old, new) for old, new in zip(worst, delays)]
        print("%-10s " % spare + "".join("%11.3f" % delay for delay in delays))
    print("worst      " + "".join("%11.3f" % delay for delay in worst))
    for period in periods:
        print("share of %g ns " % period + "".join("%10.1f%%" % (100 * delay / period) for delay in worst))

    # A straight line through the worst type's first and last points, for
    # the spare report's cost of a gate at a given distance.
    slope = (worst[-1] - worst[0]) / (lengths[-1] - lengths[0])
    print("fit worst %.3f ns plus %.5f ns per um of distance" % (worst[0], slope))


if __name__ == "__main__":
    main()
