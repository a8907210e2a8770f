#!/usr/bin/env python3
"""Derive the 3:2 die from the synthesized cells, their scan twins and the taps."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from cell_count import read_areas, read_netlist, leaves  # noqa: E402

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_SITES = 12
MARGIN_ROWS = 2
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TAP_AREA = 0.46 * 2.72          # physical only, so not in Liberty
PRE_DRIVER = "sky130_fd_sc_hd__buf_8"
SRAM_PINS = 20                # slew-limited pins of one SRAM, each with a pre-driver


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--floorplan-def", required=True,
                        help="a floorplan of this design, for the taps per um2 of rows")
    parser.add_argument("--exclude", default=r"(^|\.)u_\w*sync\.", help="flops kept plain")
    parser.add_argument("--utilization", type=float, default=0.45)
    parser.add_argument("--at-least", action="store_true",
                        help="the largest die whose utilization is at least the figure, not at most")
    parser.add_argument("--keepout", type=float, default=150.0)
    parser.add_argument("--macro-halo", type=float, default=2.0)
    args = parser.parse_args()

    areas = read_areas(args.lib)
    modules = read_netlist(args.netlist)
    counts = leaves(modules, "acq_decimator", {})
    cell_area = sum(areas[m] * n for m, n in counts.items() if m.startswith("sky130_fd_sc_hd__"))
    cells = sum(n for m, n in counts.items() if m.startswith("sky130_fd_sc_hd__"))
    macros = {m: n for m, n in counts.items() if not m.startswith("sky130_fd_sc_hd__")}

    # Scan twins of the flops outside the synchronizers.
    exclude = re.compile(args.exclude)
    scan_delta = 0.0
    swapped = 0
    text = Path(args.netlist).read_text()
    for master, name in re.findall(r"^\s*(sky130_fd_sc_hd__df(?:xtp|rtp|stp)_\d)\s+\\?(\S+)", text, re.M):
        if exclude.search(name):
            continue
        scan_delta += areas["sky130_fd_sc_hd__s" + master[len("sky130_fd_sc_hd__"):]] - areas[master]
        swapped += 1
    pre_drivers = SRAM_PINS * sum(macros.values())
    pre_area = pre_drivers * areas[PRE_DRIVER]

    # Taps per um2 of rows, from an earlier floorplan.
    fp = Path(args.floorplan_def).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", fp).group(1))
    row_area = sum(int(count) * int(step) / dbu * ROW_HEIGHT
                   for count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", fp, re.M))
    taps_seen = len(re.findall(rf"^\s*-\s+\S+\s+{TAP}\b", fp, re.M))
    tap_density = taps_seen / row_area

    macro_width, macro_height = 479.78, 397.5
    macro_area = sum(macros.values()) * macro_width * macro_height
    blocked = sum(macros.values()) * (macro_width + 2 * args.macro_halo) * (macro_height + 2 * args.macro_halo)
    margin_x = MARGIN_SITES * SITE_WIDTH
    margin_y = MARGIN_ROWS * ROW_HEIGHT

    def fill(rows):
        height = 2 * margin_y + rows * ROW_HEIGHT
        sites = round((1.5 * height - 2 * margin_x) / SITE_WIDTH)
        width = 2 * margin_x + sites * SITE_WIDTH
        core = (width - 2 * margin_x) * (height - 2 * margin_y)
        keep = (args.keepout - margin_x) * (args.keepout - margin_y)
        taps = round(tap_density * (core - keep - blocked))
        used = cell_area + scan_delta + pre_area + taps * TAP_AREA + macro_area
        return used / (core - keep), width, height, core, keep, taps, used

    rows = 100
    while fill(rows)[0] > args.utilization:
        rows += 1
    if args.at_least and fill(rows)[0] < args.utilization:
        rows -= 1
    util, width, height, core, keep, taps, used = fill(rows)

    print(f"synthesized cells          {cells:9d}  {cell_area:12.1f} um2")
    print(f"scan twins                 {swapped:9d}  {scan_delta:12.1f} um2 more")
    print(f"SRAM pin pre-drivers       {pre_drivers:9d}  {pre_area:12.1f} um2")
    print(f"taps ({tap_density * 1e4:.3f} per 10,000 um2 of rows) {taps:6d}  {taps * TAP_AREA:12.1f} um2")
    print(f"macros                     {sum(macros.values()):9d}  {macro_area:12.1f} um2")
    print(f"cells with scan and taps   {cells + pre_drivers + taps:9d}")
    print(f"total area                            {used:12.1f} um2")
    print(f"core {core:.1f} um2, keep-out in it {keep:.1f} um2, utilization {100 * util:.2f}%")
    print(f"die {width:.2f} x {height:.2f} um ({rows} rows, width to height {width / height:.4f})")
    print(f"DIE_AREA  = 0 0 {width:.2f} {height:.2f}")
    print(f"CORE_AREA = {margin_x:.2f} {margin_y:.2f} {width - margin_x:.2f} {height - margin_y:.2f}")


if __name__ == "__main__":
    main()
