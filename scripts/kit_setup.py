#!/usr/bin/env python3
"""Build the run-time copy of the sky130hd kit that the flow reads."""

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

# Withdrawn by the memory release; no view of it may reach the flow.
WITHDRAWN = ["sky130_sram_2kbyte_1rw1r_32x512_8"]

STD_CELL_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95", "tt_025C_1v80"]

SRAM_VIEWS = {
    "lef": ".lef",
    "lib": ".lib",
    "gds": ".gds",
    "verilog": ".v",
    "spice": ".spice",
}

ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def is_withdrawn(name):
    return any(macro in name for macro in WITHDRAWN)


def add_antenna_area(text):
    # One gate area on every input pin, so that the router protects the nets
    # into the macro. The kit's LEF states none.
    lines = text.splitlines(keepends=True)
    result = []
    count = 0
    for line in lines:
        result.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            result.append(ANTENNA_LINE)
            count += 1
    return "".join(result), count


def drop_pin_slew_limit(text):
    # The 40 ps limit on address and mask pins is met by no cell and stops
    # the repair at the slow corner. This copy serves repair only.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_file(source, target, manifest):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    manifest.append(f"{sha256(target)}  {target.name}  from {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--macro", action="append", required=True,
                        help="SRAM macro that the block instantiates")
    args = parser.parse_args()

    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = pdk_root / "sky130A" / "libs.ref"
    sram_source = kit / "sky130_sram_macros"
    cell_lib = kit / "sky130_fd_sc_hd" / "lib"
    platform_source = flow_home / "platforms" / "sky130hd"

    for name in args.macro:
        if is_withdrawn(name):
            sys.exit(f"kit: {name} is withdrawn and can't be used")

    for path in (sram_source, cell_lib, platform_source):
        if not path.is_dir():
            sys.exit(f"kit: {path} is missing")

    out = args.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    manifest = []

    # PLATFORM
    platform = out / "platform" / "sky130hd"
    shutil.copytree(platform_source, platform, symlinks=False)
    for path in platform.rglob("*"):
        if path.is_file() and is_withdrawn(path.name):
            path.unlink()
            print(f"kit: removed {path.relative_to(out)}")

    # Placement blockages are floorplan intent, not mask data: without this
    # the GDS carries them on an unassigned layer (14/0).
    layer_file = platform / "sky130hd.lyt"
    text = layer_file.read_text()
    flag = "<produce-placement-blockages>true</produce-placement-blockages>"
    if flag not in text:
        sys.exit(f"kit: {layer_file.name} has no placement-blockage setting")
    layer_file.write_text(text.replace(flag, flag.replace("true", "false")))

    # STANDARD CELL LIBERTY
    for corner in STD_CELL_CORNERS:
        source = cell_lib / f"sky130_fd_sc_hd__{corner}.lib"
        copy_file(source, out / "lib" / source.name, manifest)

    # SRAM VIEWS
    installed = {}
    for view, suffix in SRAM_VIEWS.items():
        for source in sorted((sram_source / view).glob(f"*{suffix}")):
            if is_withdrawn(source.name):
                print(f"kit: skipped withdrawn {view}/{source.name}")
                continue
            target = out / "sram" / view / source.name
            copy_file(source, target, manifest)
            installed.setdefault(view, []).append(target)

    for name in args.macro:
        lef = out / "sram" / "lef" / f"{name}.lef"
        if not lef.is_file():
            sys.exit(f"kit: no LEF for {name}")
        text, count = add_antenna_area(lef.read_text())
        if count == 0:
            sys.exit(f"kit: {lef.name} has no input pin")
        lef.write_text(text)
        print(f"kit: {lef.name}: ANTENNAGATEAREA on {count} input pins")

        typical = out / "sram" / "lib" / f"{name}_TT_1p8V_25C.lib"
        if not typical.is_file():
            sys.exit(f"kit: no typical Liberty for {name}")
        text, count = drop_pin_slew_limit(typical.read_text())
        if count == 0:
            sys.exit(f"kit: {typical.name} has no 40 ps pin limit to drop")
        repair = typical.with_name(typical.stem + "_repair.lib")
        repair.write_text(text)
        print(f"kit: {repair.name}: {count} pin slew limits dropped")

    # LISTS
    lists = out / "lists"
    lists.mkdir()
    for view, files in installed.items():
        (lists / f"sram_{view}.txt").write_text("".join(f"{path}\n" for path in files))
    (out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    print(f"kit: {len(manifest)} files in {out}")


if __name__ == "__main__":
    main()
