import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

tables = [json.load(open(path)) for path in (args.before, args.after)]

# ROWS OF BOTH TABLES
# A class that one table lacks counts as zero there. The rows keep the order of the later table, and those
# found only in the earlier one follow their group.
keys = []
for table in reversed(tables):
    for row in table["rows"]:
        key = (row["group"], row["class"])
        if key not in keys:
            group_rows = [index for index, other in enumerate(keys) if other[0] == key[0]]
            keys.insert(group_rows[-1] + 1 if group_rows else len(keys), key)
figures = [{(row["group"], row["class"]): (row["count"], row["area_um2"]) for row in table["rows"]} for table in tables]

print(f"before: {args.before} ({tables[0]['database']})")
print(f"after:  {args.after} ({tables[1]['database']})")
print(f"{'class':<52} {'count':>8} {'area':>9} {'count':>8} {'area':>9} {'count':>8} {'area':>9}")
print(f"{'':<52} {'before':>18} {'after':>18} {'difference':>18}")


def line(label, before, after):
    print(f"{label:<52} {before[0]:>8} {before[1]:>9.1f} {after[0]:>8} {after[1]:>9.1f} "
          f"{after[0] - before[0]:>+8} {after[1] - before[1]:>+9.1f}")


group = None
sums = {}
for key in keys:
    if key[0] != group:
        if group is not None:
            line(f"  total {group}", *sums[group])
        group = key[0]
        sums[group] = ([0, 0.0], [0, 0.0])
        print(group.upper())
    before, after = (figure.get(key, (0, 0.0)) for figure in figures)
    for total, value in zip(sums[group], (before, after)):
        total[0] += value[0]
        total[1] += value[1]
    line(f"  {key[1]}", before, after)
if group is not None:
    line(f"  total {group}", *sums[group])

line("cells", *((table["cells"]["count"], table["cells"]["area_um2"]) for table in tables))
utilization = [table["utilization"]["utilization_pct"] for table in tables]
print(f"utilization: {utilization[0]:.2f}% before, {utilization[1]:.2f}% after, {utilization[1] - utilization[0]:+.2f} points")
links = [table["links"] for table in tables]
for label in ("within one leaf", "between leaves", "from scan_in"):
    print(f"scan links {label}: {links[0][label]} before, {links[1][label]} after, {links[1][label] - links[0][label]:+d}")
print(f"longest scan link: {links[0]['longest_um']:.1f} um before, {links[1]['longest_um']:.1f} um after")
