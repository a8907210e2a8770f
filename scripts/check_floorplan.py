#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_PIN_LAYER = "met5"
CHANNEL = (40.0, 60.0)        # um between neighbouring macros
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ORIENTS = {0: ["N", "FN", "N", "FN"], 1: ["FS", "S", "FS", "S"]}
CHAIN_CLOCKS = ["acq_clk", "acq_clk", "acq_clk", "pclk"]
SIDES = [
    (re.compile(r"^(adc_data|adc_trig)\[|^acq_clk$|^acq_rst_n$"), "west"),
    (re.compile(r"^drain_"), "east"),
    (re.compile(r"^(pclk|presetn|paddr\[.*|psel|penable|pwrite|pwdata\[.*|prdata\[.*|pready|pslverr)$"), "south"),
    (re.compile(r"^scan_"), "south"),
]
SCAN_EN_FANOUT = 64           # the port's own net, once buffered


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAIL {text}")


def read_settings(config):
    settings = {}
    files = [Path(config)]
    while files:
        path = files.pop(0)
        for line in path.read_text().splitlines():
            match = re.match(r"\s*include\s+(\S+)", line)
            if match:
                name = match.group(1).replace("$(FLOW_DIR)", str(path.parent))
                if "$(LAYOUT)" in name:
                    name = name.replace("$(LAYOUT)", os.environ["LAYOUT"])
                files.append(Path(name))
                continue
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    components = {}
    for part in statements(text, "COMPONENTS"):
        words = part.split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", part)
        if place:
            components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for part in statements(text, "PINS"):
        name = part.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        use = re.search(r"\+\s*USE\s+(\w+)", part)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "box": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for part in statements(text, "NETS"):
        name = part.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part.split("+")[0])
    design["nets"] = nets

    special = []
    for part in statements(text, "SPECIALNETS"):
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", part)[1:]:
            words = re.sub(r"\+\s*SHAPE\s+\w+", "", piece).split()
            if len(words) < 2:
                continue
            layer, width = words[0], int(words[1]) if words[1].isdigit() else 0
            coords = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", piece)
            resolved = []
            last = (None, None)
            for x, y in coords:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                resolved.append((x, y))
                last = (x, y)
            via = re.search(r"\)\s*([A-Za-z]\w*)\s*$", piece.strip())
            special.append({"layer": layer, "width": width, "points": resolved,
                            "via": via.group(1) if via else None})
    design["special"] = special

    blockages = {"placement": [], "layers": defaultdict(list)}
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for part in section.group(1).split(";"):
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            if not rect:
                continue
            box = tuple(int(v) for v in rect.groups())
            layer = re.search(r"-\s*LAYER\s+(\w+)", part)
            if layer:
                blockages["layers"][layer.group(1)].append(box)
            elif "PLACEMENT" in part:
                blockages["placement"].append((box, "SOFT" in part))
    design["blockages"] = blockages

    # Points of routed signal wires, by layer; a via's point counts on its
    # lower layer too.
    wires = defaultdict(list)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", section.group(1))[1:]:
            words = piece.split()
            if not words:
                continue
            last = (None, None)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece.split(";")[0]):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                wires[words[0]].append((x, y))
                last = (x, y)
    design["wires"] = wires
    design["rows"] = [tuple(int(v) for v in row) for row in
                      re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)]
    return design


def box_of(component, lef, dbu):
    master, x, y, orient = component
    width, height = lef[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def utilization(design, lef, core, keepout):
    dbu = design["dbu"]
    area = 0.0
    for master, *_ in design["components"].values():
        # Fillers and decaps fill what is left, so they are no part of it.
        if re.search(r"__(fill|decap)_", master):
            continue
        width, height = lef[master]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    inside = [max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3])]
    keep_area = max(0, inside[2] - inside[0]) * max(0, inside[3] - inside[1]) / dbu ** 2
    return 100.0 * area / (core_area - keep_area), area


def check_keepout(design, lef, keepout, failures):
    dbu = design["dbu"]
    inside = [name for name, comp in design["components"].items()
              if comp[1] is not None and overlaps(box_of(comp, lef, dbu), keepout)]
    if inside:
        failures.add(f"keep-out holds {len(inside)} cells, such as {inside[0]}")
    wires = 0
    for shape in design["special"]:
        points = shape["points"]
        if shape["via"]:
            if any(keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3] for x, y in points):
                wires += 1
            continue
        if shape["layer"] not in SIGNAL_LAYERS or not points:
            continue
        # Special wires end flush with their points, so only their width
        # widens the box.
        half = shape["width"] // 2
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        across_x = half if min(xs) == max(xs) else 0
        across_y = half if min(ys) == max(ys) else 0
        box = (min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y)
        if overlaps(box, keepout):
            wires += 1
    if wires:
        failures.add(f"keep-out holds {wires} supply shapes on met1 to met4 or their vias")
    for name, pin in design["pins"].items():
        if pin["at"] and pin["layer"] in SIGNAL_LAYERS:
            box = (pin["at"][0] + pin["box"][0], pin["at"][1] + pin["box"][1],
                   pin["at"][0] + pin["box"][2], pin["at"][1] + pin["box"][3])
            if overlaps(box, keepout):
                failures.add(f"pin {name} lies in the keep-out")
    for x, y, count, _, step in design["rows"]:
        if overlaps((x, y, x + count * step, y + 1), keepout):
            failures.add(f"a row reaches into the keep-out at {x / dbu} {y / dbu}")
            break
    for layer in SIGNAL_LAYERS:
        inside = [point for point in design["wires"][layer]
                  if keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]]
        if inside:
            failures.add(f"{len(inside)} routed {layer} points lie in the keep-out")
    # The flow takes the blockages out of the final DEF, so they are only
    # asked of a layout that is not yet routed.
    if design["wires"]:
        return
    if not any(covers(box, keepout) and not soft for box, soft in design["blockages"]["placement"]):
        failures.add("no hard placement blockage covers the keep-out")
    for layer in SIGNAL_LAYERS:
        if not any(covers(box, keepout) for box in design["blockages"]["layers"][layer]):
            failures.add(f"no {layer} routing blockage covers the keep-out")


def check_pins(design, keepout, failures):
    x1, y1, x2, y2 = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_PIN_LAYER:
                failures.add(f"supply pin {name} is on {pin['layer']}, not {SUPPLY_PIN_LAYER}")
            continue
        if pin["at"] is None:
            failures.add(f"pin {name} is not placed")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.add(f"pin {name} is on {pin['layer']}")
        box = (pin["at"][0] + pin["box"][0], pin["at"][1] + pin["box"][1],
               pin["at"][0] + pin["box"][2], pin["at"][1] + pin["box"][3])
        y = box[3]
        side = ("west" if box[0] <= x1 else "east" if box[2] >= x2 else
                "south" if box[1] <= y1 else "north" if box[3] >= y2 else "inside")
        wanted = next((want for pattern, want in SIDES if pattern.search(name)), None)
        if wanted is None:
            failures.add(f"pin {name} belongs to no interface")
        elif side != wanted:
            failures.add(f"pin {name} is on the {side} edge, not the {wanted}")
        elif wanted == "east" and y >= keepout[1]:
            failures.add(f"pin {name} is not below the keep-out")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in design["pins"].values()):
        failures.add("the block has no supply pins")


def check_macros(design, lef, failures):
    dbu = design["dbu"]
    banks = {}
    for name, comp in design["components"].items():
        if comp[0] != SRAM:
            continue
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if not match:
            failures.add(f"macro {name} names no bank")
            continue
        banks[int(match.group(1))] = (comp, box_of(comp, lef, dbu))
    if sorted(banks) != list(range(8)):
        failures.add(f"found banks {sorted(banks)}, expected 0 to 7")
        return
    for row in (0, 1):
        members = [banks[4 * row + column] for column in range(4)]
        if len({box[1] for _, box in members}) != 1:
            failures.add(f"row {row} macros do not share one y")
        for column, (comp, box) in enumerate(members):
            if comp[3] != ORIENTS[row][column]:
                failures.add(f"bank {4 * row + column} is {comp[3]}, not {ORIENTS[row][column]}")
        for column in range(3):
            gap = (members[column + 1][1][0] - members[column][1][2]) / dbu
            if not CHANNEL[0] <= gap <= CHANNEL[1]:
                failures.add(f"channel between banks {4 * row + column} and {4 * row + column + 1} is {gap:.2f} um")
    if banks[0][1][1] <= banks[4][1][3]:
        failures.add("the north row does not lie above the south row")
    for bank, (comp, box) in sorted(banks.items()):
        above = (box[3] / dbu - 0.8) / 6.9
        print(f"bank {bank}: {comp[3]} at {box[0] / dbu:.3f} {box[1] / dbu:.3f}, top edge "
              f"{(above - round(above)) * 6.9 + 0.8:.2f} um above a multiple of 6.9 um")


def check_chains(design, lef, settings, failures):
    components = design["components"]
    exclude = re.compile(settings.get("SCAN_EXCLUDE", r"(^|\.)u_\w*sync\."))
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    port_net = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp == "PIN":
                port_net[pin] = net
                continue
            net_of[(comp, pin)] = net
            master = components[comp][0]
            direction = lef.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))

    def clock_port(net):
        for _ in range(64):
            for comp, pin in design["nets"].get(net, []):
                if comp == "PIN":
                    return pin
            if net not in driver:
                return None
            comp = driver[net][0]
            master = components[comp][0]
            if re.search(r"__s?dlclkp_", master):
                net = net_of.get((comp, "CLK"))
            elif re.search(r"__(clk)?(bufinv|bufbuf|buf|inv)(lp)?_|__clkdlybuf", master):
                net = net_of.get((comp, "A"))
            else:
                return None
        return None

    def follow(net):
        # Next scan flop or port along a scan link, through buffers and inverters.
        seen = 0
        pending = [net]
        found = []
        while pending and seen < 10000:
            net = pending.pop()
            seen += 1
            for comp, pin in loads.get(net, []):
                master = components[comp][0]
                if pin == "SCD":
                    found.append(comp)
                elif re.search(r"__(clk)?(bufinv|bufbuf|buf|inv)(lp)?_|__(clk)?dly", master) and pin == "A":
                    pending.append(net_of.get((comp, "X"), net_of.get((comp, "Y"))))
            for comp, pin in design["nets"].get(net, []):
                if comp == "PIN" and pin.startswith("scan_out"):
                    found.append(pin)
        return found

    scan_flops = {name for name, comp in components.items() if re.search(r"__sdf", comp[0])}
    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            failures.add(f"scan_in[{chain}] has no net")
            continue
        members = []
        next_items = follow(start)
        while True:
            if len(next_items) != 1:
                failures.add(f"chain {chain} forks or breaks after {len(members)} flops: {next_items[:3]}")
                break
            item = next_items[0]
            if item.startswith("scan_out"):
                if item != f"scan_out[{chain}]":
                    failures.add(f"chain {chain} ends at {item}")
                break
            if item in chained or item in members:
                failures.add(f"chain {chain} meets {item} twice")
                break
            members.append(item)
            q_net = net_of.get((item, "Q"))
            next_items = follow(q_net) if q_net else []
        chained.update(members)
        clocks = {clock_port(net_of.get((flop, "CLK"))) for flop in members}
        if clocks != {clock}:
            failures.add(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {clock}")
        synchronizers = [flop for flop in members if exclude.search(flop)]
        if synchronizers:
            failures.add(f"chain {chain} holds synchronizer flops such as {synchronizers[0]}")
        if members and exclude.search(members[-1]) and "first_stage" in members[-1]:
            failures.add(f"chain {chain} ends on a synchronizer's first stage")
        print(f"chain {chain}: {len(members)} flops on {clock}")
    missing = scan_flops - chained
    if missing:
        failures.add(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    enable = port_net.get("scan_en")
    fanout = len(loads.get(enable, []))
    print(f"scan_en port net drives {fanout} pins")
    if fanout > SCAN_EN_FANOUT:
        failures.add(f"scan_en drives {fanout} pins without a buffer tree")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    failures = Failures()
    settings = read_settings(args.config)
    lef = read_lef(args.lef)

    # ROUTING LAYERS
    if settings.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0] or settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        failures.add(f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        if settings.get(name) not in SIGNAL_LAYERS:
            failures.add(f"{name} is {settings.get(name)}")

    floorplan = read_def(args.floorplan_def)
    design = read_def(args.placed)
    dbu = design["dbu"]
    size = round(float(settings["KEEPOUT_SIZE"]) * dbu)
    x1, y1, x2, y2 = design["die"]
    keepout = (x2 - size, y2 - size, x2, y2)
    core = [round(float(v) * dbu) for v in settings["CORE_AREA"].split()]

    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    print(f"die {width:.2f} x {height:.2f} um, width to height {width / height:.4f}")
    if abs(width / height - 1.5) > 0.005:
        failures.add(f"die is not 3:2 ({width / height:.4f})")

    # UTILIZATION
    percent, area = utilization(floorplan, lef, core, keepout)
    print(f"utilization at the floorplan {percent:.2f}% ({area:.0f} um2 of cells, taps and macros)")
    low, high = (float(value) for value in settings["FLOORPLAN_UTILIZATION"].split())
    if not low <= percent <= high:
        failures.add(f"floorplan utilization {percent:.2f}%, target {low}% to {high}%")
    percent, area = utilization(design, lef, core, keepout)
    print(f"utilization of the layout {percent:.2f}%")
    unplaced = [name for name, comp in design["components"].items() if comp[1] is None]
    if unplaced:
        failures.add(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    check_keepout(design, lef, keepout, failures)
    check_pins(design, keepout, failures)
    check_macros(design, lef, failures)
    check_chains(design, lef, settings, failures)

    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
