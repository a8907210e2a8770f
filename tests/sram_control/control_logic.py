#!/usr/bin/env python3
"""Simulate an SRAM port's control logic from the kit's netlist through a stopped clock and its closing edge."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
SUBCIRCUITS = ("control_logic_r", "control_logic_rw")
DEVICE_PREFIX = "sky130_fd_pr__"
REQUIRED_PINS = ("csb", "clk", "rbl_bl", "wl_en", "vdd", "gnd")

VDD = 1.8
PERIOD = 13.333      # ns
HIGH = 6.667         # ns
SLEW = 0.1           # ns, clock and select transitions
SETUP = (PERIOD - HIGH) / 2
SETTLE = 1.5         # ns from a clock transition to the start of a window
HELD_PERIODS = 4
WL_EN_LOAD = 40      # fF
HIGH_LIMIT = 0.9 * VDD
LOW_LIMIT = 0.1 * VDD
NGSPICE_TIMEOUT = 600
FAULTS = ("closing-selected", "clock-running")


class CheckError(Exception):
    pass


def fail(subckt, text):
    print(f"sram_control: FAIL {subckt} {text}")
    sys.exit(1)


# NETLIST
def logical_lines(text):
    lines = []
    for line in text.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line.rstrip())
    return lines


def read_subcircuits(path):
    blocks = {}
    name = None
    for line in logical_lines(Path(path).read_text()):
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            if name:
                raise CheckError(f".subckt {words[1]} opens inside {name} in {path}")
            name = words[1]
            if name in blocks:
                raise CheckError(f"{name} is defined twice in {path}")
            blocks[name] = [line]
        elif keyword == ".ends":
            if not name:
                raise CheckError(f".ends without .subckt in {path}")
            blocks[name].append(".ends " + name)
            name = None
        elif name:
            blocks[name].append(line)
    if name:
        raise CheckError(f"{name} has no .ends in {path}")
    return blocks


def instance_master(line):
    # The master is the last word that is not a parameter.
    words = [word for word in line.split() if "=" not in word]
    return words[-1]


def closure(blocks, top):
    # Masters are listed ahead of their users.
    order = []
    devices = set()

    def visit(name, path):
        if name in order:
            return
        if name in path:
            raise CheckError(f"{name} instantiates itself through {' '.join(path)}")
        if name not in blocks:
            raise CheckError(f"subcircuit {name} (used by {path[-1] if path else 'the deck'}) is not in the netlist")
        for line in blocks[name][1:]:
            if line.lstrip()[:1].lower() != "x":
                continue
            master = instance_master(line)
            if master in blocks:
                visit(master, path + [name])
            elif master.startswith(DEVICE_PREFIX):
                devices.add(master)
            else:
                raise CheckError(f"subcircuit {master} (used by {name}) is not in the netlist")
        order.append(name)

    visit(top, [])
    return order, devices


# STIMULUS
def schedule(fault):
    # Free-running edges show the normal case: deselected, selected twice,
    # deselected. Then one selected edge after which the clock stops low, and
    # the closing edge.
    first = 5.0
    edges = [(first + index * PERIOD, selected) for index, selected in enumerate((False, True, True, False))]
    stopped = first + 4 * PERIOD
    closing = stopped + (HELD_PERIODS + 1) * PERIOD
    edges.append((stopped, True))
    if fault == "clock-running":
        edges += [(stopped + index * PERIOD, True) for index in range(1, HELD_PERIODS + 1)]
    edges.append((closing, fault == "closing-selected"))
    end = closing + HIGH + HELD_PERIODS * PERIOD
    return edges, stopped, closing, end


def clock_source(edges):
    points = [(0.0, 0.0)]
    for edge, _ in edges:
        for start, level in ((edge, VDD), (edge + HIGH, 0.0)):
            points += [(start - SLEW / 2, VDD - level), (start + SLEW / 2, level)]
    return points


def select_source(edges):
    # The select changes half a low phase ahead of each edge and is held
    # until the next change.
    level = 0.0 if edges[0][1] else VDD
    points = [(0.0, level)]
    for edge, selected in edges:
        wanted = 0.0 if selected else VDD
        if wanted != level:
            change = edge - SETUP
            points += [(change - SLEW / 2, level), (change + SLEW / 2, wanted)]
            level = wanted
    return points


def pwl(points):
    return " ".join(f"{time_ns:.4f}n {volts:g}" for time_ns, volts in points)


def windows(edges, stopped, closing, end):
    free = [edge for edge, _ in edges[:4]]
    return [
        ("free_deselected_low", "max", free[0] + HIGH + SETTLE, free[1], "low phase after a deselected edge"),
        ("free_selected_low", "min", free[1] + HIGH + SETTLE, free[2], "low phase after a selected edge"),
        ("free_selected_high", "max", free[2] + SETTLE, free[2] + HIGH, "high phase of a selected edge"),
        ("free_second_low", "min", free[2] + HIGH + SETTLE, free[3], "low phase after a second selected edge"),
        ("free_deselected", "max", free[3] + SETTLE, stopped, "both phases of a deselected edge"),
        ("held", "min", stopped + HIGH + SETTLE, closing, f"clock stopped low for {HELD_PERIODS} periods after a selected edge"),
        ("closed", "max", closing + SETTLE, end, f"after the closing edge, then {HELD_PERIODS} periods stopped low"),
    ]


# DECK
def write_deck(path, subckt, blocks, order, models, corner, edges, checks, stopped, closing, end):
    pins = blocks[subckt][0].split()[2:]
    missing = [pin for pin in REQUIRED_PINS if pin not in pins]
    if missing:
        raise CheckError(f"{subckt} has no pin {' '.join(missing)}")
    select = pwl(select_source(edges))
    lines = [
        f"{subckt} of {MACRO}, wl_en through a stopped clock and its closing edge",
        f".lib \"{models}\" {corner}",
        "",
    ]
    for name in order:
        lines += blocks[name] + [""]
    lines += [
        "* SUPPLY AND STIMULUS",
        f"Vvdd vdd 0 {VDD}",
        "Vrbl rbl_bl vdd 0",
        f"Vclk clk 0 PWL({pwl(clock_source(edges))})",
        f"Vcsb csb 0 PWL({select})",
    ]
    if "web" in pins:
        # Port 0 only writes in this design (web0 follows csb0).
        lines.append(f"Vweb web 0 PWL({select})")
    lines += [
        f"Cwl_en wl_en 0 {WL_EN_LOAD}f",
        f"Xdut {' '.join('0' if pin == 'gnd' else pin for pin in pins)} {subckt}",
        "",
        ".control",
        # Trapezoidal integration rang on wl_en by up to 30 mV and once stopped
        # on a select edge with the time step too small, so the deck uses Gear
        # integration with a 50 ps step ceiling.
        "option method=gear",
        f"tran 10p {end:.4f}n 0 50p",
        "let last_time = time[length(time) - 1]",
    ]
    for name, kind, start, stop, _ in checks:
        lines.append(f"meas tran {name} {kind} v(wl_en) from={start:.4f}n to={stop:.4f}n")
    lines += [
        f"meas tran on_delay trig v(clk) val={VDD / 2} fall=1 td={stopped + HIGH - 1:.4f}n "
        f"targ v(wl_en) val={VDD / 2} rise=1 td={stopped + HIGH - 1:.4f}n",
        f"meas tran off_delay trig v(clk) val={VDD / 2} rise=1 td={closing - 1:.4f}n "
        f"targ v(wl_en) val={VDD / 2} fall=1 td={closing - 1:.4f}n",
    ]
    for name in [check[0] for check in checks] + ["on_delay", "off_delay", "last_time"]:
        lines.append(f"echo \"result {name} $&{name}\"")
    lines += [
        f"wrdata {path.with_suffix('.dat')} v(clk) v(csb) v(wl_en)",
        "quit",
        ".endc",
        ".end",
    ]
    path.write_text("\n".join(lines) + "\n")


# SIMULATION
def simulate(deck, log):
    # The kit's model library wants HSPICE compatibility and no model check.
    # ngspice takes both only from an init file in its working directory.
    (deck.parent / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, env=environment,
                             capture_output=True, text=True, timeout=NGSPICE_TIMEOUT)
    except FileNotFoundError:
        raise CheckError("ngspice is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"ngspice took longer than {NGSPICE_TIMEOUT} s")
    output = run.stdout + run.stderr
    log.write_text(output)
    errors = [line.strip() for line in output.splitlines()
              if re.search(r"\berror\b|timestep too small|unknown subckt|could not find", line, re.I)]
    if run.returncode != 0 or errors:
        first = errors[0] if errors else f"exit status {run.returncode}"
        raise CheckError(f"ngspice failed ({first}), see {log}")
    return output


def results(output, names, log):
    found = {}
    for line in output.splitlines():
        match = re.match(r"^result (\w+) (\S+)\s*$", line.strip())
        if match:
            try:
                found[match.group(1)] = float(match.group(2))
            except ValueError:
                pass
    missing = [name for name in names if name not in found]
    if missing:
        raise CheckError(f"no value for {' '.join(missing)} in {log}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("subckt", choices=SUBCIRCUITS)
    parser.add_argument("--work", required=True, help="folder for the deck, log and waveforms")
    parser.add_argument("--netlist", help="the macro's SPICE netlist (default from PDK_ROOT)")
    parser.add_argument("--models", help="sky130 model library (default from PDK_ROOT)")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--fault", choices=FAULTS, help="a stimulus that must fail")
    arguments = parser.parse_args()
    subckt = arguments.subckt

    pdk = os.environ.get("PDK_ROOT")
    netlist = arguments.netlist or (pdk and f"{pdk}/sky130A/libs.ref/sky130_sram_macros/spice/{MACRO}.spice")
    models = arguments.models or (pdk and f"{pdk}/sky130A/libs.tech/combined/sky130.lib.spice")
    if not netlist or not models:
        fail(subckt, "PDK_ROOT is not set and --netlist or --models is not given")
    for path in (netlist, models):
        if not Path(path).is_file():
            fail(subckt, f"{path} is missing")

    name = subckt + (f"_{arguments.fault.replace('-', '_')}" if arguments.fault else "")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / f"{name}.spice"
    log = work / f"{name}.log"

    started = time.monotonic()
    try:
        blocks = read_subcircuits(netlist)
        order, devices = closure(blocks, subckt)
        edges, stopped, closing, end = schedule(arguments.fault)
        checks = windows(edges, stopped, closing, end)
        write_deck(deck, subckt, blocks, order, Path(models).resolve(), arguments.corner,
                   edges, checks, stopped, closing, end)
        print(f"sram_control: {subckt} {len(order)} subcircuits ({' '.join(order[:-1])}), "
              f"devices {' '.join(sorted(devices))}")
        print(f"sram_control: {subckt} deck {deck}")
        output = simulate(deck, log)
        values = results(output, [check[0] for check in checks] + ["on_delay", "off_delay", "last_time"], log)
        if values["last_time"] < (end - 0.01) * 1e-9:
            raise CheckError(f"the transient stopped at {values['last_time'] * 1e9:.2f} ns, short of {end:.2f} ns")
    except CheckError as error:
        fail(subckt, str(error))
    seconds = time.monotonic() - started

    failures = []
    for label, kind, start, stop, what in checks:
        value = values[label]
        if kind == "min":
            good = value > HIGH_LIMIT
            rule = f"min {value:.4f} V, must stay above {HIGH_LIMIT:.2f} V"
        else:
            good = value < LOW_LIMIT
            rule = f"max {value:.4f} V, must stay below {LOW_LIMIT:.2f} V"
        print(f"sram_control: {subckt} {label:<20} {start:7.2f} to {stop:7.2f} ns  wl_en {rule}  "
              f"{'ok' if good else 'FAIL'}  ({what})")
        if not good:
            failures.append(f"wl_en {rule.replace(', must', ' but must')} from {start:.2f} to {stop:.2f} ns ({what})")
    print(f"sram_control: {subckt} wl_en on {values['on_delay'] * 1e12:.0f} ps after the clock falls, "
          f"off {values['off_delay'] * 1e12:.0f} ps after the closing edge rises")

    if failures:
        for text in failures:
            print(f"sram_control: FAIL {subckt} {text}")
        sys.exit(1)
    print(f"sram_control: PASS {subckt} wl_en held at {values['held']:.4f} V or more through "
          f"{HELD_PERIODS} stopped periods, at most {values['closed']:.4f} V after the closing edge "
          f"({seconds:.1f} s)")


if __name__ == "__main__":
    main()
