#!/usr/bin/env python3
"""SRAM clock edges of one workload run, from the lines of the SRAM clock probe.

Prints, for every bank and port, the selects and the rising edges that the
gating rule passes in each phase of the run (reset, idle, armed, stopped),
and the SRAM clock-pin power that follows. With --check, every pin's rising
edges must equal the rule's count in the same run, and with --expect also
the committed expectation of the grade. With --every-cycle every pin must
have a rising edge in every cycle of the run.
"""
import argparse
import re
import sys

PHASES = ("reset", "idle", "armed", "stopped")
LINE = re.compile(
    r"^SRAM_PROBE \S*g_bank\\?\[(\d+)\\?\]\S* port (\d) cycles ((?:\d+ ){4})selects ((?:\d+ ){4})"
    r"passes ((?:\d+ ){4})rises (\d+) falls (\d+) end ([\d.]+)$")


def fail(text):
    print(f"sram_clock_count: FAIL {text}")
    sys.exit(1)


def read_probe(log):
    rows = {}
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    for line in lines:
        line = line.strip()
        if not line.startswith("SRAM_PROBE"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"unparsed probe line: {line}")
        key = (int(match.group(1)), int(match.group(2)))
        if key in rows:
            fail(f"bank {key[0]} port {key[1]} reported twice")
        numbers = [list(map(int, match.group(i).split())) for i in (3, 4, 5)]
        rows[key] = dict(cycles=numbers[0], selects=numbers[1], passes=numbers[2],
                         rises=int(match.group(6)), falls=int(match.group(7)), end=float(match.group(8)))
    expected_keys = [(bank, port) for bank in range(8) for port in range(2)]
    if sorted(rows) != expected_keys:
        fail(f"{len(rows)} of 16 SRAM clock pins reported in {log}")
    return rows


def read_expect(path, grade):
    table = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4:
            fail(f"unparsed expectation line: {line.strip()}")
        if fields[0] == grade:
            table[(int(fields[1]), int(fields[2]))] = int(fields[3])
    if len(table) != 16:
        fail(f"{len(table)} of 16 pins expected for grade {grade} in {path}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--edge-pj", type=float, required=True)
    parser.add_argument("--macro-mw-each", type=float, required=True)
    parser.add_argument("--baseline-macro-mw", type=float)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--expect")
    parser.add_argument("--every-cycle", action="store_true")
    parser.add_argument("--write-expect")
    args = parser.parse_args()

    rows = read_probe(args.log)
    cycles = rows[(0, 0)]["cycles"]
    total_cycles = sum(cycles)
    run_ns = rows[(0, 0)]["end"]
    print(f"{args.grade}: run {run_ns:.1f} ns, {total_cycles} cycles: "
          + ", ".join(f"{name} {count}" for name, count in zip(PHASES, cycles)))
    print(f"{args.grade}: bank port  selects by phase          rule's edges by phase        rule  rising edges")
    passed_total = 0
    ungated_total = total_cycles * 16
    measured_total = 0
    failures = []
    expect = read_expect(args.expect, args.grade) if args.expect else None
    for (bank, port), row in sorted(rows.items()):
        passed = sum(row["passes"])
        passed_total += passed
        measured_total += row["rises"]
        print(f"{args.grade}: {bank:4d} {port:4d}  {' '.join(f'{n:5d}' for n in row['selects'])}  "
              f"{' '.join(f'{n:5d}' for n in row['passes'])}  {passed:5d}  {row['rises']:5d}")
        if row["cycles"] != cycles:
            failures.append(f"bank {bank} port {port} counted other cycles")
        if args.check and row["rises"] != passed:
            failures.append(f"bank {bank} clk{port} has {row['rises']} rising edges, the rule passes {passed}")
        if args.every_cycle and row["rises"] != total_cycles:
            failures.append(f"bank {bank} clk{port} has {row['rises']} rising edges in {total_cycles} cycles")
        if expect is not None and row["rises"] != expect[(bank, port)]:
            failures.append(f"bank {bank} clk{port} has {row['rises']} rising edges, expected {expect[(bank, port)]}")

    # Each rising edge brings its falling edge, and the view charges both.
    energy_j = args.edge_pj * 1e-12
    run_s = run_ns * 1e-9
    ungated_mw = 2 * ungated_total * energy_j / run_s * 1e3
    rule_mw = 2 * passed_total * energy_j / run_s * 1e3
    measured_mw = 2 * measured_total * energy_j / run_s * 1e3
    print(f"{args.grade}: rising edges at the 16 pins: every cycle {ungated_total}, rule {passed_total}, "
          f"measured {measured_total}")
    print(f"{args.grade}: clock-pin power: every cycle {ungated_mw:.3f} mW, rule {rule_mw:.3f} mW "
          f"(saving {ungated_mw - rule_mw:.3f} mW), measured {measured_mw:.3f} mW")
    if args.baseline_macro_mw is not None:
        fixed = 8 * args.macro_mw_each
        rest = args.baseline_macro_mw - fixed - ungated_mw
        print(f"{args.grade}: SRAM macro power: every cycle {args.baseline_macro_mw:.3f} mW = {fixed:.1f} + "
              f"{ungated_mw:.3f} clock pins + {rest:.3f} other pins; rule {fixed + rule_mw + rest:.3f} mW")

    if args.write_expect:
        with open(args.write_expect, "a") as out:
            for (bank, port), row in sorted(rows.items()):
                out.write(f"{args.grade} {bank} {port} {sum(row['passes'])}\n")

    for text in failures:
        print(f"sram_clock_count: FAIL {args.grade} {text}")
    if failures:
        sys.exit(1)
    if args.check or expect is not None or args.every_cycle:
        print(f"sram_clock_count: PASS {args.grade} 16 pins, {measured_total} rising edges"
              + (", each as the rule passes" if args.check else "")
              + (", each as expected" if expect is not None else "")
              + (f", one in each of the {total_cycles} cycles" if args.every_cycle else ""))


if __name__ == "__main__":
    main()
