import argparse
import collections

import flowdb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--max-slvt", type=float, default=35.0)
args = parser.parse_args()

db, block = flowdb.open_block(args.odb)
counts = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or flowdb.is_fill(master) or master.getType() == "CORE_WELLTAP":
        continue
    match = flowdb.VT.search(master.getName())
    if match is None:
        raise SystemExit(f"vt: FAIL, {inst.getName()} is a {master.getName()} of no known threshold flavour")
    counts[match.group(1)] += 1

total = sum(counts.values())
if total == 0:
    raise SystemExit("vt: FAIL, the design holds no standard cells")
share = 100.0 * counts["SL"] / total
print(f"vt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.2f}%)")
if share > args.max_slvt:
    raise SystemExit(f"vt: FAIL, SLVT share {share:.2f}% is over {args.max_slvt}%")
print("vt: PASS")
