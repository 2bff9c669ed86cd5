import argparse
import collections

import flowdb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
parser.add_argument("--max", type=float, default=70.0, help="highest density a bin may have, in percent")
args = parser.parse_args()

db, block = flowdb.open_block(args.odb)
size = int(args.bin * block.getDbUnitsPerMicron())

# Row area and cell area per bin; a cell counts in the bin of its centre.
rows = collections.Counter()
for row in block.getRows():
    box = row.getBBox()
    for x in range(box.xMin() // size, (box.xMax() - 1) // size + 1):
        low, high = max(box.xMin(), x * size), min(box.xMax(), (x + 1) * size)
        rows[(x, box.yMin() // size)] += (high - low) * (box.yMax() - box.yMin())
cells = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or flowdb.is_fill(master) or inst.getPlacementStatus() == "NONE":
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) // 2 // size, (box.yMin() + box.yMax()) // 2 // size)
    cells[centre] += master.getWidth() * master.getHeight()

# Bins with less than a quarter of their area in rows are left out, since one cell there reads high.
full = size * size
densities = {key: 100.0 * cells[key] / area for key, area in rows.items() if area >= full / 4}
over = sorted((value, key) for key, value in densities.items() if value > args.max)
worst = max(densities.values())
print(f"density: {len(densities)} bins of {args.bin} um, highest {worst:.1f}%, {len(over)} above {args.max}%")
for value, (x, y) in over[-10:]:
    print(f"density: bin at ({x * args.bin:.0f}, {y * args.bin:.0f}) um holds {value:.1f}%")
if over:
    raise SystemExit(f"density: FAIL, {len(over)} bins above {args.max}%")
print("density: PASS")
