"""Map of the registers' clock arrival (mean of each 4 um bin) from scripts/clock_map.tcl's list."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from heatmap import write_png  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("arrivals")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--bin", type=float, default=4.0)
parser.add_argument("--png", required=True)
options = parser.parse_args()

sums = {}
times = []
with open(options.arrivals) as source:
    for line in source:
        time, x, y = map(float, line.split())
        key = (int(x // options.bin), int(y // options.bin))
        total, count = sums.get(key, (0.0, 0))
        sums[key] = (total + time, count + 1)
        times.append(time)
if not times:
    raise SystemExit(f"clock_map: no arrivals in {options.arrivals}")
columns = int(options.width // options.bin) + 1
rows = int(options.height // options.bin) + 1
grid = [[(sums[(column, row)][0] / sums[(column, row)][1]) if (column, row) in sums else None
         for column in range(columns)] for row in reversed(range(rows))]
low, high = min(times), max(times)
write_png(options.png, grid, low, high, scale=10)
print(f"clock_map: {len(times)} registers, {low:.1f} to {high:.1f} ps (blue to red), wrote {options.png}")
