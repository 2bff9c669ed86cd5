"""Applies the ECO's threshold-voltage swaps (instance and new master, one a line) to a routed database."""
import sys

import odb

from flowdb import open_block

if len(sys.argv) != 4:
    raise SystemExit("usage: apply_swaps.py ROUTED_ODB SWAPS OUTPUT_ODB")
db, block = open_block(sys.argv[1])
count = 0
with open(sys.argv[2]) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"apply_swaps: unparsed line: {line.strip()}")
        inst = block.findInst(fields[0])
        master = db.findMaster(fields[1])
        if inst is None or master is None:
            raise SystemExit(f"apply_swaps: no instance or master for: {line.strip()}")
        if master.getWidth() != inst.getMaster().getWidth():
            raise SystemExit(f"apply_swaps: {fields[0]} would change width")
        inst.swapMaster(master)
        count += 1
odb.write_db(db, sys.argv[3])
print(f"apply_swaps: {count} cells swapped, wrote {sys.argv[3]}")
