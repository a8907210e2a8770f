#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Cuts a bench log (+log) after a number of drain words and spoils one line of what is kept.")
parser.add_argument("log")
parser.add_argument("out")
parser.add_argument("--words", type=int, default=6, help="drain words to keep")
parser.add_argument("--spoil", choices=("bin", "busy"), default="bin",
                    help="bin: the mean of the last bin word kept; busy: ARM_BUSY in the first STATUS read after the acquisition reset")
parser.add_argument("--source", default="a +log run", help="how the log was made, for the file's first line")
arguments = parser.parse_args()

kept, words, last_bin, first_status = [], 0, None, None
for line in open(arguments.log):
    if not line.startswith("@") or line.startswith("@E"):
        continue
    if line.startswith("@D"):
        words += 1
        if words > arguments.words:
            break
        if line.split()[2] == "0":
            last_bin = len(kept)
    if line.startswith("@X acq"):
        first_status = None
    if line.startswith("@R") and line.split()[2] == "008" and first_status is None:
        first_status = len(kept)
    kept.append(line)
words = min(words, arguments.words)

# SPOILED LINE
if arguments.spoil == "bin":
    if last_bin is None:
        raise SystemExit("no bin word among the words kept")
    edge, tag, data = kept[last_bin].split()[1:]
    # One LSB more in the mean of channel 0 (bits 31:16)
    kept[last_bin] = f"@D {edge} {tag} {int(data, 16) + (1 << 16):032x}\n"
    change = f"the mean of channel 0 in the bin word at edge {edge} one LSB high"
else:
    if first_status is None:
        raise SystemExit("no STATUS read after the last acquisition reset among the lines kept")
    vector, address, data, error = kept[first_status].split()[1:]
    if int(data, 16) & 0x4:
        raise SystemExit("ARM_BUSY already reads 1 in the first STATUS read")
    kept[first_status] = f"@R {vector} {address} {int(data, 16) | 0x4:08x} {error}\n"
    change = f"ARM_BUSY set in the STATUS read at vector {vector}, the first after the acquisition reset"

with open(arguments.out, "w") as out:
    out.write(f"# Made by tests/make_bad_log.py from {arguments.source}: cut after {words} drain words, with {change}. "
              f"The model must refuse it.\n")
    out.writelines(kept)
    out.write("@E\n")
