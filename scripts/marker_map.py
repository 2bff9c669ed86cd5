"""Counts of a detailed-route marker report by type, layer and 20 um region, and a map of where they lie."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from heatmap import write_png  # noqa: E402

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")

parser = argparse.ArgumentParser()
parser.add_argument("report", help="detailed_route -output_drc report")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--png")
options = parser.parse_args()

markers = []
kind = None
with open(options.report) as source:
    for line in source:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        match = BOX.search(line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
print(f"marker_map: {len(markers)} markers in {options.report}")
if not markers:
    sys.exit(0)

for title, key in (("type", 0), ("layer", 1)):
    counts = collections.Counter(marker[key] for marker in markers)
    print(f"marker_map: by {title}: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
regions = collections.Counter((int(x // 20) * 20, int(y // 20) * 20) for _, _, x, y in markers)
print("marker_map: busiest 20 um regions: " +
      ", ".join(f"({x}, {y}) {count}" for (x, y), count in regions.most_common(8)))

if options.png:
    size = 2.0
    bins = collections.Counter((int(x // size), int(y // size)) for _, _, x, y in markers)
    columns = int(options.width // size) + 1
    rows = int(options.height // size) + 1
    grid = [[bins.get((column, row), 0) for column in range(columns)] for row in reversed(range(rows))]
    write_png(options.png, grid, 0, max(bins.values()), scale=5)
    print(f"marker_map: wrote {options.png}, markers per 2 um bin, blue 0 to red {max(bins.values())}")
