import argparse

import flowdb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--min", type=float, default=45.0)   # the base starts near 50%
parser.add_argument("--max", type=float, default=54.0)   # the final drop's target
args = parser.parse_args()

db, block = flowdb.open_block(args.odb)
figures = flowdb.utilization(block)
print("utilization: core {core_um2:.1f} um2, macros {macro_um2:.1f}, hard blockages {blockage_um2:.1f}, "
      "cells {cell_um2:.1f}, utilization {utilization_pct:.2f}%".format(**figures))
if not args.min <= figures["utilization_pct"] <= args.max:
    raise SystemExit(f"utilization: FAIL, {figures['utilization_pct']:.2f}% lies outside {args.min} to {args.max}%")
print("utilization: PASS")
