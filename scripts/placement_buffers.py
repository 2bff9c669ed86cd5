"""Classes the placer's buffers (place*) of one database by the net that they buffer: each tree of place*
buffers is followed back to the cell or port that drives it, and classed by its loads (cells that are not place*
buffers) and by the span (half-perimeter, um) of the driver and loads. Run with OpenROAD's Python:
    openroad -python -no_splash -exit scripts/placement_buffers.py build/final_flow2/3_3_place.odb
A second argument names a file for the short nets' buffers (loads < 12, span under a third argument's um, 25 by
default), one name a line.
Fails if the database has no place* buffer."""
import collections
import sys

import odb


def is_placement_buffer(inst):
    return inst.getName().startswith("place") and inst.getMaster().getName().startswith("BUF")


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
trees = collections.defaultdict(list)
for inst in block.getInsts():
    if not is_placement_buffer(inst):
        continue
    net = input_net(inst)
    while net is not None:
        term = driver(net)
        if term is None or not is_placement_buffer(term.getInst()):
            break
        net = input_net(term.getInst())
    if net is None:
        sys.exit(f"placement_buffers: {inst.getName()} has no input net")
    trees[net.getName()].append(inst)
if not trees:
    sys.exit("placement_buffers: no place* buffer in the database")

rows = []
for root, buffers in trees.items():
    net = block.findNet(root)
    points, loads, stack, seen = [], 0, [net], set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            if is_placement_buffer(term.getInst()):
                stack.append(output_net(term.getInst()))
            else:
                loads += 1
                found, x, y = term.getAvgXY()
                points.append((x / 1000, y / 1000))
        loads += len(list(current.getBTerms())) if current is not net else 0
    term = driver(net)
    if term is not None:
        found, x, y = term.getAvgXY()
        points.append((x / 1000, y / 1000))
        kind = "flop QN" if term.getInst().getMaster().getName().startswith("SDF") else "logic"
    else:
        kind = "input port"
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    span = max(xs) - min(xs) + max(ys) - min(ys) if points else 0.0
    area = sum(b.getMaster().getWidth() * b.getMaster().getHeight() for b in buffers) / 1e6
    rows.append((len(buffers), loads, span, area, root, kind, [b.getName() for b in buffers]))

classes = collections.OrderedDict((name, [0, 0, 0.0]) for name in (
    "loads >= 32", "loads 12 to 31", "loads < 12, span >= 60 um", "loads < 12, span 25 to 60 um",
    "loads < 12, span < 25 um"))
for count, loads, span, area, root, kind, names in rows:
    if loads >= 32:
        name = "loads >= 32"
    elif loads >= 12:
        name = "loads 12 to 31"
    elif span >= 60:
        name = "loads < 12, span >= 60 um"
    elif span >= 25:
        name = "loads < 12, span 25 to 60 um"
    else:
        name = "loads < 12, span < 25 um"
    entry = classes[name]
    entry[0] += 1
    entry[1] += count
    entry[2] += area
print(f"placement_buffers: {sys.argv[1]}: {sum(r[0] for r in rows)} place* buffers, "
      f"{sum(r[3] for r in rows):.1f} um2, on {len(rows)} nets")
for name, (nets, count, area) in classes.items():
    print(f"  {name:<30} nets {nets:5d} buffers {count:5d} area {area:6.1f} um2")
by_kind = collections.Counter()
for r in rows:
    by_kind[r[5]] += r[0]
print("  buffers by the tree's driver: " + ", ".join(f"{k} {v}" for k, v in by_kind.most_common()))
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 25.0
small = [r for r in rows if r[1] < 12 and r[2] < limit]
print(f"  nets of fewer than 12 loads within {limit:g} um: buffers per net " + ", ".join(f"{k}: {v}" for k, v in sorted(collections.Counter(r[0] for r in small).items())))
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as f:
        for r in small:
            for name in r[6]:
                f.write(name + "\n")
