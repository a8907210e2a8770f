#!/usr/bin/env python3
"""Show that the project's own checks fail on bad inputs that this script makes."""

import argparse
import re
import struct
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).parent
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"


def gds_record(kind, data_type, payload):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def small_gds(structure):
    # A library with one empty structure, enough to carry a name.
    name = structure.encode()
    if len(name) % 2:
        name += b"\0"
    stamp = struct.pack(">12H", *([0] * 12))
    return b"".join([
        gds_record(0x00, 0x02, struct.pack(">H", 600)),
        gds_record(0x01, 0x02, stamp),
        gds_record(0x02, 0x06, b"SELFTEST"),
        gds_record(0x03, 0x05, bytes.fromhex("3E4189374BC6A7F0") + bytes.fromhex("3944B82FA09B5A54")),
        gds_record(0x05, 0x02, stamp),
        gds_record(0x06, 0x06, name),
        gds_record(0x07, 0x00, b""),
        gds_record(0x04, 0x00, b""),
    ])


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def expect(name, ok, output):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name}\n{output}")

    # WITHDRAWN MACRO
    clean = args.work / "clean"
    clean.mkdir(exist_ok=True)
    (clean / "block.v").write_text("module block(); sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (); endmodule\n")
    (clean / "block.gds").write_bytes(small_gds("sky130_sram_1kbyte_1rw1r_32x256_8"))
    code, output = run([sys.executable, str(HERE / "check_withdrawn.py"), str(clean)])
    expect("check_withdrawn passes a clean netlist and GDS", code == 0, output)

    for suffix, content in [
        ("v", f"module block(); {WITHDRAWN} u_ram (); endmodule\n".encode()),
        ("def", f"COMPONENTS 1 ;\n - u_ram {WITHDRAWN} + FIXED ( 0 0 ) N ;\nEND COMPONENTS\n".encode()),
        ("lef", f"MACRO {WITHDRAWN}\n  CLASS BLOCK ;\nEND {WITHDRAWN}\n".encode()),
        ("gds", small_gds(WITHDRAWN)),
    ]:
        bad = args.work / f"withdrawn_{suffix}"
        bad.mkdir(exist_ok=True)
        (bad / f"block.{suffix}").write_bytes(content)
        code, output = run([sys.executable, str(HERE / "check_withdrawn.py"), str(bad)])
        expect(f"check_withdrawn fails on a {suffix} view of the withdrawn macro",
               code == 1 and WITHDRAWN in output, output)

    code, output = run([sys.executable, str(HERE / "check_withdrawn.py"), str(args.work / "missing")])
    expect("check_withdrawn fails on a missing input", code == 2, output)

    # FLOORPLAN
    base = [sys.executable, str(HERE / "check_floorplan.py"), "--floorplan-def", args.floorplan_def,
            "--config", args.config] + [item for lef in args.lef for item in ("--lef", lef)]
    text = Path(args.placed).read_text()
    flipped, count = re.subn(r"(-\s+g_bank\\\[0\\\]\S*u_macro\s+\S+\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b",
                             r"\1FS", text, count=1)
    if count != 1:
        expect("bank 0 found in the placed DEF", False, "no FIXED N entry for bank 0")
    else:
        bad = args.work / "bank0_flipped.def"
        bad.write_text(flipped)
        code, output = run(base + ["--def", str(bad)])
        expect("check_floorplan fails with bank 0 flipped",
               code == 1 and "bank 0 is FS, not N" in output, output[-2000:])

    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = int(die.group(3)) - 50 * dbu
    y = int(die.group(4)) - 50 * dbu
    routed, count = re.subn(r"(^NETS\s+\d+\s*;\s*\n\s*-\s+\S+[^;]*?)(\s*;)",
                            rf"\1 + ROUTED met2 ( {x} {y - 20 * dbu} ) ( * {y} )\2", text, count=1, flags=re.M | re.S)
    if count != 1:
        expect("a net found in the placed DEF", False, "no NETS section")
    else:
        bad = args.work / "wire_in_keepout.def"
        bad.write_text(routed)
        code, output = run(base + ["--def", str(bad)])
        expect("check_floorplan fails with a met2 wire in the keep-out",
               code == 1 and "routed met2 points lie in the keep-out" in output, output[-2000:])

    config = args.work / "config.mk"
    settings = Path(args.config).read_text().replace("MAX_ROUTING_LAYER     = met4", "MAX_ROUTING_LAYER     = met5")
    settings = settings.replace("$(FLOW_DIR)/", str(Path(args.config).parent.resolve()) + "/")
    config.write_text(settings)
    code, output = run([item if item != args.config else str(config) for item in base] + ["--def", args.placed])
    expect("check_floorplan fails with signals allowed on met5",
           code == 1 and "routing layers are met1 to met5" in output, output[-2000:])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
