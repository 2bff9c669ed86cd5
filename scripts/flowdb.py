import os
import re

import odb

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def open_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise SystemExit(f"{path} holds no design")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def utilization(block):
    core = block.getCoreArea()
    core_area = box_area(block, core)
    macro_area = sum(box_area(block, inst.getBBox()) for inst in block.getInsts()
                     if inst.getMaster().isBlock())
    blockage_area = sum(box_area(block, blockage.getBBox()) for blockage in block.getBlockages()
                        if not blockage.isSoft())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    free = core_area - macro_area - blockage_area
    return {"core_um2": core_area, "macro_um2": macro_area, "blockage_um2": blockage_area,
            "cell_um2": cell_area, "utilization_pct": 100.0 * cell_area / free}
