"""Writes every placed instance with its unit and box, for flow/unit_picture.py.

Registers and named cells carry their unit in their name. Flat synthesis leaves the gates unnamed, so each
gate takes the unit that most of its neighbours on shared nets have, in a few rounds.
"""
import collections
import re
import sys

from flowdb import microns, open_block
from units import TOP_NAMES, UNITS

CLOCK = ("clkbuf", "clock_", "axi_clock_delay", "clkload")



def own_unit(name, master):
    if master.isBlock():
        return name.split(".")[0]
    if name.startswith(CLOCK):
        return "clock-tree"
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith("FILLER"):
        return None
    head = name.split(".")[0]
    if head in UNITS:
        return head
    if not name.startswith(("_", "place", "rebuffer", "hold", "wire", "split", "input", "output", "max_", "net")):
        return TOP_NAMES.get(name.split("[")[0].removesuffix("_reg").rstrip("\\"), "top")
    return ""


# STREAMS
# With --streams, the registers that belong to one stream are labelled by it, from the index in their name:
# a whole stream, a slot (eight a stream) or a bit of a flattened vector.
STREAM_NAMES = [
    (re.compile(r"^(?:u_stream_table\.)?g_base\[(\d+)\]"), 1),
    (re.compile(r"^(?:u_stream_table\.)?g_(?:state|slot\w*)\[(\d+)\]"), 8),
    (re.compile(r"^u_lookup\.g_lk1\[\d\]\.(?:same|next)\\?\[(\d+)\]"), 1),
    (re.compile(r"^u_lookup\.g_lk1\[\d\]\.low_match\\?\[(\d+)\]"), 8),
    (re.compile(r"^base_(?:high|next)\\?\[(\d+)\]"), 32),
    (re.compile(r"^slot_low\\?\[(\d+)\]"), 80),
    (re.compile(r"^slot_upper\\?\[(\d+)\]"), 8),
    (re.compile(r"^u_stream_table\.base_low\\?\[(\d+)\]"), 10),
    (re.compile(r"^u_stream_table\.slot_state\\?\[(\d+)\]"), 16),
]


def stream_of(name):
    name = name.replace("\\", "")
    for pattern, per_stream in STREAM_NAMES:
        match = pattern.match(name)
        if match:
            return f"stream-{int(match.group(1)) // per_stream}"
    return None


# UNIT VOTE
# own returns a cell's unit from its name and master, "" for a cell whose neighbours vote, or None to leave it out.
def label_units(block, own=own_unit, rounds=4):
    units = {}
    for inst in block.getInsts():
        unit = own(inst.getName(), inst.getMaster())
        if unit is not None:
            units[inst.getName()] = unit
    for _ in range(rounds):
        guessed = {}
        for inst in block.getInsts():
            name = inst.getName()
            if units.get(name) != "":
                continue
            votes = collections.Counter()
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
                    continue
                for other in net.getITerms():
                    unit = units.get(other.getInst().getName())
                    if unit and unit != "clock-tree":
                        votes[unit] += 1
            if votes:
                guessed[name] = votes.most_common(1)[0][0]
        units.update(guessed)
    return units


def main():
    streams = "--streams" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--streams"]
    if len(arguments) != 2:
        raise SystemExit("usage: unit_dump.py [--streams] DATABASE OUTPUT")
    sys.argv[1:] = arguments
    db, block = open_block(sys.argv[1])
    if streams:
        units = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                units[inst.getName()] = inst.getName().split(".")[0]
            elif inst.getMaster().isSequential():
                units[inst.getName()] = stream_of(inst.getName()) or "other-registers"
    else:
        units = label_units(block)
    with open(sys.argv[2], "w") as out:
        die = block.getDieArea()
        out.write(f"die {microns(block, die.xMax()):.3f} {microns(block, die.yMax()):.3f}\n")
        for inst in block.getInsts():
            unit = units.get(inst.getName())
            if unit is None:
                continue
            box = inst.getBBox()
            kind = "macro" if inst.getMaster().isBlock() else "cell"
            out.write(f"{kind} {unit or 'unlabelled'} {inst.getName()} {microns(block, box.xMin()):.3f} "
                      f"{microns(block, box.yMin()):.3f} {microns(block, box.xMax()):.3f} {microns(block, box.yMax()):.3f}\n")
    print(f"unit_dump: {len(units)} instances")


if __name__ == "__main__":
    main()
