#!/usr/bin/env python3
"""Copy a flat netlist with an output port turned into an inner wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module header in {args.source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"remove_port: {args.source} has no port {args.port}")
    kept = ", ".join(port for port in ports if port != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(args.port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{args.port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {args.port}")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
