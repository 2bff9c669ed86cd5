"""Global-route usage map: the share of each gcell's signal tracks (M2 to M7) that the route guides take.

Each guide box covers whole gcells on one layer and stands for one track of that layer in each of them, since
a net's guide is one route wide. Tracks per gcell come from the layers' pitches, less the global route's
reservation.
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from flowdb import microns, open_block  # noqa: E402
from heatmap import write_png  # noqa: E402

RESERVED = {"M2": 0.5, "M3": 0.35, "M4": 0.2, "M5": 0.2, "M6": 0.2, "M7": 0.2}

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--png", required=True)
options = parser.parse_args()

db, block = open_block(options.odb)
tech = db.getTech()
used = collections.Counter()
size = None
for net in block.getNets():
    for guide in net.getGuides():
        box = guide.getBox()
        layer = guide.getLayer().getName()
        if layer not in RESERVED:
            continue
        step = min(box.dx(), box.dy())
        size = step if size is None else min(size, step)
        used[(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
if not used:
    raise SystemExit(f"guide_map: {options.odb} holds no route guides")

tracks = {}
for name, reserved in RESERVED.items():
    layer = tech.findLayer(name)
    tracks[name] = (size / layer.getPitch()) * (1.0 - reserved)

share = collections.Counter()
for (layer, x0, y0, x1, y1), count in used.items():
    for x in range(x0, x1, size):
        for y in range(y0, y1, size):
            share[(x // size, y // size)] += count / sum(tracks.values())
die = block.getDieArea()
columns = die.xMax() // size + 1
rows = die.yMax() // size + 1
grid = [[share.get((column, row)) for column in range(columns)] for row in reversed(range(rows))]
worst = max(share.values())
write_png(options.png, grid, 0.0, 1.0, scale=2)
print(f"guide_map: gcells of {microns(block, size):.2f} um, busiest {100 * worst:.0f}% of its signal tracks "
      f"(blue 0%, red 100%), wrote {options.png}")
