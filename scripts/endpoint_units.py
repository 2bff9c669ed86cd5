"""Groups the worst setup endpoints of scripts/setup_endpoints.tcl by launching and capturing unit."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from units import TOP_NAMES, UNITS  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("endpoints")
parser.add_argument("--clock", default="clk")
parser.add_argument("--count", type=int, default=200)
options = parser.parse_args()


def unit(name):
    instance = name.rsplit("/", 1)[0].replace("\\", "")
    head = instance.split(".")[0]
    if head in UNITS:
        return head
    base = re.sub(r"_reg$", "", instance.split("[")[0])
    if base in TOP_NAMES:
        return TOP_NAMES[base]
    is_port = "/" not in name and not re.search(r"_reg$", instance.split("[")[0] + ("_reg" if "]_reg" in instance else ""))
    return f"port {base}" if is_port else f"top {base}"


rows = []
with open(options.endpoints) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"endpoint_units: unparsed line: {line.strip()}")
        slack, clock, start, end = fields
        if clock == options.clock:
            rows.append((float(slack), start, end))
rows = sorted(rows)[:options.count]
if not rows:
    raise SystemExit(f"endpoint_units: no endpoint of {options.clock} in {options.endpoints}")

groups = collections.defaultdict(list)
for slack, start, end in rows:
    groups[(unit(start), unit(end))].append(slack)
print(f"worst {len(rows)} setup endpoints of {options.clock}, slack {rows[0][0]:.1f} to {rows[-1][0]:.1f} ps")
print(f"{'endpoints':>9}  {'worst (ps)':>10}  {'launch unit':<16} capture unit")
for (start, end), slacks in sorted(groups.items(), key=lambda item: (-len(item[1]), min(item[1]))):
    print(f"{len(slacks):>9}  {min(slacks):>10.1f}  {start:<16} {end}")
