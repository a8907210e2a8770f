#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NET_SECTION = re.compile(r"^NETS\s+\d+\s*;\s*$(.*?)^END NETS\s*$", re.M | re.S)
ROUTE_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER)\b")


class NetError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise NetError(f"can't read {path}: {error.strerror}")


# VIAS
def via_layers(def_text, lef_paths):
    """Bottom, cut and top layer of every via, in the technology's order."""
    order = []
    vias = {}
    for path in lef_paths:
        text = read_text(path)
        order += [name for name in re.findall(r"^LAYER\s+(\S+)\s*$", text, re.M) if name not in order]
        for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            given = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            vias[words[1]] = list(given.groups()) if given else re.findall(r"\+\s*RECT\s+(\S+)", statement)
    layers = {}
    for name, names in vias.items():
        names = sorted(set(names), key=lambda layer: order.index(layer) if layer in order else -1)
        if len(names) != 3 or names[0] not in order:
            raise NetError(f"via {name} has layers {', '.join(names)}")
        layers[name] = names
    return layers


# NET ENTRIES
def net_entries(def_text):
    section = NET_SECTION.search(def_text)
    if not section:
        raise NetError("the DEF has no NETS section")
    entries = {}
    start = section.start(1)
    body = section.group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?;\s*$", body, re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


def split_entry(text):
    route = ROUTE_START.search(text)
    if not route:
        return text.rstrip().rstrip(";").rstrip(), []
    header = text[:route.start()].rstrip()
    words = text[route.start():].replace(";", " ").split()
    statements = []
    for word in words[1:]:
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            statements.append([word])
        elif statements:
            statements[-1].append(word)
    return header, statements


def join_entry(header, statements):
    if not statements:
        return header + " ;"
    lines = [header]
    for index, statement in enumerate(statements):
        lead = "+ " + (statement[0] if statement[0] != "NEW" else "ROUTED") if index == 0 else "NEW"
        lines.append("      " + " ".join([lead] + statement[1:]))
    return "\n".join(lines) + " ;"


# GEOMETRY
def statement_shapes(statement, vias):
    """Segments (layer, x1, y1, x2, y2), via nodes and patch nodes of one path."""
    words = statement[1:]
    layer = words[0]
    segments, nodes, patches = [], [], []
    last = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            close = words.index(")", index)
            patches.append((layer, last[0], last[1]))
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
            index = close + 1
        else:
            if word not in vias:
                raise NetError(f"unknown via or keyword {word}")
            bottom, _, top = vias[word]
            nodes.append((bottom, last[0], last[1]))
            nodes.append((top, last[0], last[1]))
            layer = top if layer == bottom else bottom
            index += 1
    if last is not None and not segments and not nodes and not patches:
        nodes.append((layer, last[0], last[1]))
    return segments, nodes, patches


def on_segment(node, segment):
    layer, x, y = node
    seg_layer, x1, y1, x2, y2 = segment
    return layer == seg_layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def statement_nodes(shapes):
    segments, nodes, patches = shapes
    points = list(nodes)
    for layer, x1, y1, x2, y2 in segments:
        points += [(layer, x1, y1), (layer, x2, y2)]
    return points


def touches(shapes, node):
    segments, nodes, patches = shapes
    return node in nodes or any(on_segment(node, segment) for segment in segments)


def prune(statements, terminals, vias):
    """Cut the paths that no longer lead towards a pin of the net."""
    shapes = [statement_shapes(statement, vias) for statement in statements]
    patch_only = [not segments and not nodes for segments, nodes, patches in shapes]
    alive = [not patch for patch in patch_only]

    def is_terminal(node):
        layer, x, y = node
        return any(layer == pin_layer and x1 <= x <= x2 and y1 <= y <= y2 for pin_layer, x1, y1, x2, y2 in terminals)

    changed = True
    while changed:
        changed = False
        for index, shape in enumerate(shapes):
            if not alive[index]:
                continue
            joined = set()
            for node in statement_nodes(shape):
                if is_terminal(node):
                    joined.add(node)
                    continue
                for other, other_shape in enumerate(shapes):
                    if other != index and alive[other] and touches(other_shape, node):
                        joined.add(node)
                        break
            for other, other_shape in enumerate(shapes):
                if other == index or not alive[other]:
                    continue
                for node in statement_nodes(other_shape):
                    if touches(shape, node):
                        joined.add(node)
            if len(joined) <= 1:
                alive[index] = False
                changed = True

    for index, (segments, nodes, patches) in enumerate(shapes):
        if patch_only[index]:
            alive[index] = any(alive[other] and touches(shapes[other], node)
                               for node in patches for other in range(len(shapes)))
    return [statement for statement, keep in zip(statements, alive) if keep], \
           [statement for statement, keep in zip(statements, alive) if not keep]


def statement_layers(statement, vias):
    """Layers of a path's wires and patches, and the cut layers of its vias."""
    segments, nodes, patches = statement_shapes(statement, vias)
    layers = {segment[0] for segment in segments} | {patch[0] for patch in patches}
    for word in statement:
        if word in vias:
            layers.add(vias[word][1])
    return layers


def read_nets(path):
    names = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    if not names:
        raise NetError(f"{path} lists no nets")
    return names


# COMMANDS
def prune_command(args):
    text = read_text(args.def_path)
    vias = via_layers(text, args.lef)
    names = read_nets(args.nets)
    terminals = defaultdict(list)
    for line in read_text(args.pins).splitlines():
        net, pin, layer, *box = line.split("\t")
        terminals[net].append((layer, *map(int, box)))

    held = set(args.held.split(",")) if args.held else set()
    entries = net_entries(text)
    edits = []
    for name in names:
        if name not in entries:
            raise NetError(f"net {name} is not in {args.def_path}")
        begin, end, entry = entries[name]
        header, statements = split_entry(entry)
        kept, removed = prune(statements, terminals[name], vias)
        removed_layers = sorted(set().union(*(statement_layers(statement, vias) for statement in removed))) if removed else []
        print(f"metal_nets: {name}: {len(kept)} paths kept, {len(removed)} cut"
              + (f" (on {', '.join(removed_layers)})" if removed else ""))
        on_held = set(removed_layers) & held
        if on_held:
            raise NetError(f"the wire cut from {name} lies on held layers {', '.join(sorted(on_held))}")
        edits.append((begin, end, join_entry(header, kept)))

    for begin, end, entry in sorted(edits, reverse=True):
        text = text[:begin] + entry + text[end:]
    Path(args.out).write_text(text)


def splice_command(args):
    text = read_text(args.def_path)
    routed = net_entries(read_text(args.routed))
    entries = net_entries(text)
    edits = []
    old_pins = set()
    new_pins = set()
    for name in read_nets(args.nets):
        if name not in entries or name not in routed:
            raise NetError(f"net {name} is missing from {args.def_path if name not in entries else args.routed}")
        begin, end, old = entries[name]
        old_header, _ = split_entry(old)
        new_header, statements = split_entry(routed[name][2])
        old_pins |= set(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", old_header))
        new_pins |= set(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", new_header))
        edits.append((begin, end, join_entry(new_header, statements)))
        print(f"metal_nets: {name}: {len(statements)} paths from the route")
    if old_pins != new_pins:
        raise NetError(f"the route moved pins to or from other nets: {sorted(old_pins ^ new_pins)[:4]}")
    for begin, end, entry in sorted(edits, reverse=True):
        text = text[:begin] + entry + text[end:]
    Path(args.out).write_text(text)


def only_command(args):
    """A copy of the DEF whose NETS section holds the listed nets alone, for a picture."""
    text = read_text(args.def_path)
    names = read_nets(args.nets)
    entries = net_entries(text)
    missing = [name for name in names if name not in entries]
    if missing:
        raise NetError(f"nets {', '.join(missing)} are not in {args.def_path}")
    section = NET_SECTION.search(text)
    body = "".join(entries[name][2] + "\n" for name in names)
    text = text[:section.start()] + f"NETS {len(names)} ;\n" + body + "END NETS\n" + text[section.end():]
    Path(args.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(prog="metal_nets")
    commands = parser.add_subparsers(dest="command", required=True)
    pruner = commands.add_parser("prune")
    pruner.add_argument("--def", dest="def_path", required=True)
    pruner.add_argument("--lef", action="append", default=[])
    pruner.add_argument("--nets", required=True)
    pruner.add_argument("--pins", required=True)
    pruner.add_argument("--out", required=True)
    pruner.add_argument("--held", help="layers on which no wire may be cut, comma-separated")
    splicer = commands.add_parser("splice")
    splicer.add_argument("--def", dest="def_path", required=True)
    splicer.add_argument("--routed", required=True)
    splicer.add_argument("--nets", required=True)
    splicer.add_argument("--out", required=True)
    picture = commands.add_parser("only")
    picture.add_argument("--def", dest="def_path", required=True)
    picture.add_argument("--nets", required=True)
    picture.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prune":
            prune_command(args)
        elif args.command == "splice":
            splice_command(args)
        else:
            only_command(args)
    except (NetError, ValueError, IndexError) as error:
        print(f"metal_nets: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
