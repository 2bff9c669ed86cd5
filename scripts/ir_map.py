"""Drop map of one rail from the sign-off run's voltage report (ir/NET.voltage.csv)."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from heatmap import write_png  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage itself")
parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
parser.add_argument("--png")
options = parser.parse_args()

drops = {}
width = height = 0.0
with open(options.voltages) as source:
    for row in csv.DictReader(source):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if options.ground else options.supply - volts
        key = (int(x // options.bin), int(y // options.bin))
        drops[key] = max(drops.get(key, 0.0), drop)
        width = max(width, x)
        height = max(height, y)
if not drops:
    raise SystemExit(f"ir_map: no voltages in {options.voltages}")

columns = int(width // options.bin) + 1
rows = int(height // options.bin) + 1
worst = max(drops.values())
print(f"ir_map: {options.voltages}: worst {worst * 1000:.1f} mV ({100 * worst / options.supply:.2f}%), "
      f"{len(drops)} bins of {options.bin} um")

# DROP BY REGION
# Quarters of the die, west to east and south to north, with their worst bins.
for name, x_range, y_range in [("south-west", (0, 0.5), (0, 0.5)), ("south-east", (0.5, 1.01), (0, 0.5)),
                               ("north-west", (0, 0.5), (0.5, 1.01)), ("north-east", (0.5, 1.01), (0.5, 1.01))]:
    region = [value for (column, row), value in drops.items()
              if x_range[0] <= column / columns < x_range[1] and y_range[0] <= row / rows < y_range[1]]
    if region:
        print(f"ir_map: {name:10s} worst {max(region) * 1000:5.1f} mV, mean {1000 * sum(region) / len(region):5.1f} mV")
for (column, row), value in sorted(drops.items(), key=lambda item: -item[1])[:5]:
    print(f"ir_map: bin at ({column * options.bin:.0f}, {row * options.bin:.0f}) um: {value * 1000:.1f} mV")

if options.png:
    grid = [[drops.get((column, row)) for column in range(columns)] for row in reversed(range(rows))]
    write_png(options.png, grid, 0.0, worst)
    print(f"ir_map: wrote {options.png}, blue 0 mV to red {worst * 1000:.1f} mV")
