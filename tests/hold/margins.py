#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from fnmatch import fnmatch
from pathlib import Path


def read_stage(path):
    with open(path) as stream:
        return {row["end"]: float(row["slack"]) for row in csv.DictReader(stream, delimiter="\t")}


def read_signoff(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        end, slack = fields[5], float(fields[4])
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        raise SystemExit(f"margins: no hold slack lines in {path}")
    return slacks


def padded_ends(path):
    ends = set()
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            ends.add(row["worst_end"])
            ends.add(row["padded_pin"].replace("\\", ""))
    return ends


def main():
    parser = argparse.ArgumentParser(prog="margins")
    parser.add_argument("--signoff", required=True, help="sign-off's timing table at the fast corner")
    parser.add_argument("--stage", action="append", required=True, help="NAME=ENDS.tsv[:LEDGER.tsv,...]")
    parser.add_argument("--window", type=float, default=0.3, help="ends below this slack at the stage")
    parser.add_argument("--sample", default="u_acq_input.vector_*", help="pattern of the sample input ends")
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    print(f"margins: sign-off ends {len(signoff)}; stage ends below {args.window} ns are compared")
    print("margins stage  ends  mean_gap  p99_gap  max_gap  worst_end")
    for entry in args.stage:
        name, paths = entry.split("=", 1)
        stage_path, _, later = paths.partition(":")
        stage = read_stage(stage_path)
        excluded = set()
        for ledger in filter(None, later.split(",")):
            excluded |= padded_ends(ledger)
        gaps = []
        for end, slack in stage.items():
            if end not in signoff or slack >= args.window or end in excluded or fnmatch(end, args.sample):
                continue
            gaps.append((slack - signoff[end], end))
        if not gaps:
            raise SystemExit(f"margins: no common ends for {name}")
        gaps.sort()
        values = [gap for gap, _ in gaps]
        p99 = values[min(len(values) - 1, int(0.99 * len(values)))]
        print(f"margins {name:6s} {len(values):5d}  {statistics.mean(values):+.4f}  {p99:+.4f}  {values[-1]:+.4f}  {gaps[-1][1]}")
        samples = [(slack, end) for end, slack in stage.items() if fnmatch(end, args.sample)]
        if samples:
            low = min(samples)
            print(f"margins {name:6s} sample ends {len(samples)}, lowest {low[0]:.4f} at {low[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
