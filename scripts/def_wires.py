import re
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


