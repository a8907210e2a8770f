#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Cuts a bench log (+log) after a number of drain words and spoils the last bin word kept.")
parser.add_argument("log")
parser.add_argument("out")
parser.add_argument("--words", type=int, default=6, help="drain words to keep")
parser.add_argument("--source", default="a +log run", help="how the log was made, for the file's first line")
arguments = parser.parse_args()

kept, words, spoiled = [], 0, None
for line in open(arguments.log):
    if not line.startswith("@") or line.startswith("@E"):
        continue
    if line.startswith("@D"):
        words += 1
        if words > arguments.words:
            break
        edge, tag, data = line.split()[1:]
        if tag == "0":
            spoiled = len(kept)
    kept.append(line)

if spoiled is None:
    raise SystemExit("no bin word among the words kept")
edge, tag, data = kept[spoiled].split()[1:]
# One LSB more in the mean of channel 0 (bits 31:16)
kept[spoiled] = f"@D {edge} {tag} {int(data, 16) + (1 << 16):032x}\n"
with open(arguments.out, "w") as out:
    out.write(f"# Made by tests/make_bad_log.py from {arguments.source}: cut after {words - 1 if words > arguments.words else words} "
              f"drain words, with the mean of channel 0 in the bin word at edge {edge} one LSB high. The model must refuse it.\n")
    out.writelines(kept)
    out.write("@E\n")
