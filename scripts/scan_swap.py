import re
import sys

import odb

SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        sys.exit("scan_swap: port scan_en has no net")
    enable_net = scan_enable.getNet()

    # Plain flops with Q outputs have no scan twin and must not reach this step.
    leftovers = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().isSequential() and inst.getMaster().getName().startswith("DFFHQx")]
    if leftovers:
        sys.exit(f"scan_swap: {len(leftovers)} DFFHQx flops have no scan twin, first {leftovers[0]}")

    # SWAP
    swapped = 0
    for inst in list(block.getInsts()):
        match = SCAN_TWIN.match(inst.getMaster().getName())
        if not match:
            continue
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            sys.exit(f"scan_swap: no scan twin for {inst.getMaster().getName()}")
        name = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
        odb.dbInst.destroy(inst)
        scan = odb.dbInst.create(block, twin, name)
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan.findITerm(pin).connect(nets[pin])
        scan.findITerm("SE").connect(enable_net)
        swapped += 1

    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    if plain:
        sys.exit(f"scan_swap: {len(plain)} sequential cells left unswapped, first {plain[0]}")
    print(f"scan_swap: {swapped} flops swapped for SDFH")
    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
