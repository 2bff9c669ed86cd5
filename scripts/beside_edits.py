# Counts the cells on one net that lie beside a routed round's edits, as the rounds' clearing of pin access
# (clear_beside_edits in flow/eco_common.tcl, and flow/eco_ports.tcl) finds them: a cell is edited when it is new, or its master or
# place changed between the round's input and output databases, and a cell is beside it when its box meets
# the edited box widened by 0.5 um on the left and right within the same rows. The rounds compare cell states
# inside their own session, this script the saved databases, so its count of edited cells can differ from theirs.
# openroad -python -no_splash -exit scripts/beside_edits.py IN.odb OUT.odb NET
import sys
import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: beside_edits.py IN.odb OUT.odb NET")
    before_block, after_block = load(sys.argv[1]), load(sys.argv[2])
    before = {}
    for inst in before_block.getInsts():
        box = inst.getBBox()
        before[inst.getName()] = (inst.getMaster().getName(), box.xMin(), box.yMin())
    edited = []
    for inst in after_block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "TAP")):
            continue
        box = inst.getBBox()
        if before.get(inst.getName()) != (master.getName(), box.xMin(), box.yMin()):
            edited.append((box.xMin() - 500, box.xMax() + 500, box.yMin(), box.yMax()))
    net = before_block.findNet(sys.argv[3])
    if net is None:
        sys.exit(f"beside_edits: no net {sys.argv[3]} in {sys.argv[1]}")
    cells = beside = 0
    for term in net.getITerms():
        cells += 1
        inst = after_block.findInst(term.getInst().getName())
        if inst is None:
            print(f"beside_edits: {term.getInst().getName()} is gone from {sys.argv[2]}")
            continue
        box = inst.getBBox()
        for x0, x1, y0, y1 in edited:
            if not (box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1):
                beside += 1
                print(f"beside_edits: {inst.getName()} beside an edit")
                break
    print(f"beside_edits: {len(edited)} cells edited; "
          f"{beside} of the {cells} cells on {net.getName()} beside them")


main()
