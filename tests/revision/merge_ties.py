#!/usr/bin/env python3
"""Copy of a netlist in which bit 1 of the revision field is driven by bit 0's tie cell."""
import re
import sys


def tie(text, bit):
    pattern = r"\n[^\n]*\\u_apb_regs\.u_revision\.g_bit\[%d\]\.u_tie\s*\(([^;]*);" % bit
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        sys.exit("merge_ties: %d tie cells for bit %d" % (len(found), bit))
    nets = [net.strip() for net in re.findall(r"\.(?:HI|LO)\(([^)]*)\)", found[0].group(1)) if net.strip()]
    loaded = [net for net in nets if len(re.findall(r"\(\s*%s\s*\)" % re.escape(net), text)) > 1]
    if len(loaded) != 1:
        sys.exit("merge_ties: bit %d's tie cell drives %d loaded nets" % (bit, len(loaded)))
    return found[0], loaded[0]


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    _, kept = tie(text, 0)
    cell, dropped = tie(text, 1)
    text = text[:cell.start()] + text[cell.end():]
    text, count = re.subn(r"\(\s*%s\s*\)" % re.escape(dropped), "(%s)" % kept, text)
    if count == 0:
        sys.exit("merge_ties: no load of %s" % dropped)
    open(target, "w").write(text)
    print("merge_ties: bit 1's tie cell removed, its %d loads moved to %s" % (count, kept))


if __name__ == "__main__":
    main()
