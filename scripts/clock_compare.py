#!/usr/bin/env python3
"""Compares clock arrivals written by scripts/clock_arrivals.tcl for one layout under two parasitic sources
(for example the tree stage's estimate against the routed layout's extraction). Per clock leaf (the cell that
drives the clock pins) it reports the mean arrival in each file and their difference, and the register skew
(latest less earliest register clock pin of each clock root) in each. Fails when a file is empty, a line does
not parse, or the files share no register."""
import argparse, collections, statistics, sys

def read(path):
    rows = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            parts = line.split()
            if len(parts) != 4:
                sys.exit(f"clock_compare: {path} line {number} does not parse: {line.rstrip()}")
            pin, leaf, leaf_in, arrival = parts
            rows[pin] = (leaf, None if leaf_in == "NA" else float(leaf_in), float(arrival))
    if not rows:
        sys.exit(f"clock_compare: {path} is empty")
    return rows

parser = argparse.ArgumentParser()
parser.add_argument("before"); parser.add_argument("after")
parser.add_argument("--labels", default="estimate,extracted")
parser.add_argument("--top", type=int, default=15)
args = parser.parse_args()
labels = args.labels.split(",")
a, b = read(args.before), read(args.after)
common = [p for p in a if p in b]
if not common:
    sys.exit("clock_compare: the files share no clock pin")
print(f"clock_compare: {len(common)} clock pins in both ({len(a)} in {labels[0]}, {len(b)} in {labels[1]})")

def root(pin_leaf):
    return "axi_clk" if "axi_clk" in pin_leaf else "clk"

for name, rows in ((labels[0], a), (labels[1], b)):
    for clock in ("clk", "axi_clk"):
        regs = [rows[p][2] for p in common if root(rows[p][0]) == clock and not "fakeram" in p and "/clk" not in p]
        if regs:
            print(f"{name:>10} {clock:<8} registers {len(regs):5d} mean {statistics.mean(regs):6.1f} "
                  f"min {min(regs):6.1f} max {max(regs):6.1f} skew {max(regs)-min(regs):6.1f} ps")

leaves = collections.defaultdict(list)
for p in common:
    leaves[b[p][0]].append(p)
diffs = []
for leaf, pins in leaves.items():
    ma = statistics.mean(a[p][2] for p in pins)
    mb = statistics.mean(b[p][2] for p in pins)
    ins_a = [a[p][1] for p in pins if a[p][1] is not None and a[p][0] == leaf]
    ins_b = [b[p][1] for p in pins if b[p][1] is not None]
    tree = (statistics.mean(ins_b) - statistics.mean(ins_a)) if ins_a and ins_b else None
    diffs.append((mb - ma, leaf, len(pins), ma, mb, tree))
d = [x[0] for x in diffs]
print(f"leaves {len(d)}: {labels[1]} less {labels[0]}, per leaf mean: mean {statistics.mean(d):.1f} "
      f"sd {statistics.pstdev(d):.1f} min {min(d):.1f} max {max(d):.1f} ps")
print(f"latest {args.top} leaves against {labels[0]} (difference, leaf, pins, {labels[0]}, {labels[1]}, "
      f"of it ahead of the leaf driver):")
for diff, leaf, n, ma, mb, tree in sorted(diffs, reverse=True)[:args.top]:
    t = "NA" if tree is None else f"{tree:.1f}"
    print(f"  {diff:6.1f} {leaf} {n} {ma:.1f} {mb:.1f} {t}")
print(f"earliest {min(args.top, 5)} leaves:")
for diff, leaf, n, ma, mb, tree in sorted(diffs)[:min(args.top, 5)]:
    t = "NA" if tree is None else f"{tree:.1f}"
    print(f"  {diff:6.1f} {leaf} {n} {ma:.1f} {mb:.1f} {t}")
