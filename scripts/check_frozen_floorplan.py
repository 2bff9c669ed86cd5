"""Holds a layout to the base's frozen floorplan: the same die, and each macro at its place and orientation."""
import argparse
import re

import flowdb

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("floorplan", help="the committed floorplan DEF")
args = parser.parse_args()

with open(args.floorplan) as source:
    text = source.read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
components = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
if not die or not components:
    raise SystemExit(f"frozen: no die or no placed component in {args.floorplan}")

db, block = flowdb.open_block(args.odb)
failures = 0
box = block.getDieArea()
if [box.xMin(), box.yMin(), box.xMax(), box.yMax()] != [int(value) for value in die.groups()]:
    print(f"frozen: FAIL die {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}, frozen {' '.join(die.groups())}")
    failures += 1

frozen = set()
for name, master, x, y, orientation in components:
    frozen.add(name)
    inst = block.findInst(name.replace("\\", "")) or block.findInst(name)
    if inst is None:
        print(f"frozen: FAIL {name} is missing")
        failures += 1
        continue
    location = inst.getLocation()
    found = (inst.getMaster().getName(), location[0], location[1], inst.getOrient())
    wanted = (master, int(x), int(y), ORIENTATIONS.get(orientation, orientation))
    if found != wanted:
        print(f"frozen: FAIL {name} is {found}, frozen {wanted}")
        failures += 1

extra = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in frozen]
for name in extra:
    print(f"frozen: FAIL macro {name} is not in the frozen floorplan")
    failures += 1

print(f"frozen: {len(components)} macros compared with {args.floorplan}")
if failures:
    raise SystemExit(f"frozen: FAIL, {failures} findings")
print("frozen: PASS")
