#!/usr/bin/env python3
"""Compares the clock-tree nets written by scripts/clock_nets.tcl for one layout under two parasitic sources:
per class of estimated wire capacitance, the ratio of the second file's wire capacitance and wire delay to the
first's, the totals, and the nets whose wire delay grew most. Fails on an empty file, a line that does not parse,
or no net in common."""
import argparse, statistics, sys

def read(path):
    rows = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            parts = line.split()
            if len(parts) != 6:
                sys.exit(f"clock_nets_compare: {path} line {number} does not parse: {line.rstrip()}")
            cell, net, loads, delay, wire, pins = parts
            rows[cell] = (net, int(loads), float(delay), float(wire), float(pins))
    if not rows:
        sys.exit(f"clock_nets_compare: {path} is empty")
    return rows

parser = argparse.ArgumentParser()
parser.add_argument("before"); parser.add_argument("after")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()
a, b = read(args.before), read(args.after)
common = [c for c in a if c in b and a[c][1] == b[c][1] and a[c][1] > 0]
if not common:
    sys.exit("clock_nets_compare: no net in common")
print(f"clock_nets_compare: {len(common)} nets with the same loads in both ({len(a)} and {len(b)} written)")
print("estimated wire (fF)  nets  wire-cap ratio (median)  wire delay before / after (mean ps)")
for lo, hi in ((0, 2), (2, 5), (5, 10), (10, 20), (20, 40), (40, 1000)):
    nets = [c for c in common if lo <= a[c][3] < hi]
    if not nets:
        continue
    ratio = statistics.median(b[c][3] / a[c][3] for c in nets if a[c][3] > 0) if any(a[c][3] > 0 for c in nets) else 0
    print(f"  {lo:>3} to {hi:<4}        {len(nets):5d}  {ratio:5.2f}                    "
          f"{statistics.mean(a[c][2] for c in nets):6.1f} / {statistics.mean(b[c][2] for c in nets):6.1f}")
total_a = sum(a[c][3] for c in common); total_b = sum(b[c][3] for c in common)
print(f"total wire capacitance {total_a:.0f} fF before, {total_b:.0f} fF after, ratio {total_b / total_a:.2f}")
print(f"nets whose wire delay grew most (driver, loads, before ps / fF, after ps / fF):")
for c in sorted(common, key=lambda c: b[c][2] - a[c][2], reverse=True)[:args.top]:
    print(f"  {c} {a[c][1]} {a[c][2]:.1f} / {a[c][3]:.1f}  {b[c][2]:.1f} / {b[c][3]:.1f}")
