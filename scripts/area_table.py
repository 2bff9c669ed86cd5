import argparse
import collections
import json
import re
import sys

import flowdb
from unit_dump import label_units, own_unit

GROUPS = ("logic", "registers", "clock tree", "hold", "repair", "physical")

# CELL NAMES
# Cells that the flow's own steps and the resizer name, checked in this order. The hold and padding rows are
# split further by what the cell drives.
NAMED = [
    ("clock tree", "tree buffers (clkbuf*)", r"clkbuf"),
    ("clock tree", "dummy loads (clkload*)", r"clkload"),
    ("clock tree", "level delay buffers (delaybuf_*)", r"delaybuf_\d"),
    ("clock tree", "split buffers (clock_split_*)", r"clock_split_\d"),
    ("clock tree", "gate delay buffers (clock_gate_delay_*)", r"clock_gate_delay_\d"),
    ("clock tree", "padding", r"clock_pad_\d"),
    ("clock tree", "port-group buffers (clock_port_*)", r"clock_port_\d"),
    ("clock tree", "SRAM clock buffers (*.clock_buffer)", r"[\w.]+\.clock_buffer$"),
    ("clock tree", "SRAM clock delay cells (*.clock_delay_*)", r"[\w.]+\.clock_delay_\d"),
    ("clock tree", "axi_clk root delay (axi_clock_delay_*)", r"axi_clock_delay_\d"),
    ("clock tree", "routed repeaters (clock_repeater_*)", r"clock_repeater_\d"),
    ("clock tree", "late port leaves (clock_late_*)", r"clock_late_\d"),
    ("hold", "hold", r"hold\d|hold_fix_\d"),
    ("repair", "placement buffers (place*)", r"place\d"),
    ("repair", "rebuffer*", r"rebuffer\d"),
    ("repair", "split*", r"split(\d|$)"),
    ("repair", "wire*", r"wire\d"),
    ("repair", "load_slew*", r"load_slew\d"),
    ("repair", "max_cap*", r"max_cap\d"),
    ("repair", "max_length*", r"max_length\d"),
    ("repair", "fanout*", r"fanout\d"),
    ("repair", "gate clones (clone*)", r"clone_?\d"),
    ("repair", "input port buffers (input*)", r"input\d"),
    ("repair", "output port buffers (output*)", r"output\d"),
    ("repair", "scan_en_buffer", r"scan_en_buffer\d*$"),
    ("repair", "scan-enable splits (enable_split_*)", r"enable_split_\d"),
    ("repair", "scan_out buffers (scan_out_buffer_*)", r"scan_out_buffer_\d"),
]
NAMED = [(group, label, re.compile(pattern)) for group, label, pattern in NAMED]
SYNTHESIS = re.compile(r"^_\d+_$")

# INPUT PORT GROUPS
# A tie between groups goes to the earlier one. Clocks and scan_en carry no data that hold repair sees.
PORT_GROUPS = [
    ("lookup inputs", r"lookup[01]_"),
    ("training inputs", r"train_"),
    ("L2 fill, invalidation and feedback inputs", r"l2_"),
    ("AXI4-Lite inputs", r"axi_(?!clk$|rst_n$)"),
    ("mc_pressure and resets", r"mc_pressure|rst_n$|axi_rst_n$"),
    ("scan_in", r"scan_in\["),
]
PORT_GROUPS = [(label, re.compile(pattern)) for label, pattern in PORT_GROUPS]
UNTIMED_PORTS = ("clk", "axi_clk", "scan_en")

MACRO_KINDS = [("line store", "u_line_store."), ("Markov banks", "u_markov."), ("stride banks", "u_stride.")]

# ROWS SPLIT BY WHAT THE CELL DRIVES
PADDING = ["padding, holding port registers", "padding, below a clock gate", "padding, free branch"]
HOLD_ORDER = ["scan shift, links within one leaf", "scan shift, links between leaves", "scan shift from scan_in",
              "scan shift, other driver"]
HOLD_ORDER += [f"SRAM pins, {kind}" for kind, _ in MACRO_KINDS]
HOLD_ORDER += [f"D from {label}" for label, _ in PORT_GROUPS if label != "scan_in"]


def pattern_of(name):
    return re.sub(r"\d+", "N", name.replace("\\", ""))


def port_group(name):
    base = name.replace("\\", "")
    for label, pattern in PORT_GROUPS:
        if pattern.match(base):
            return label
    return None


# The feedback logic of the final drop sits under g_feedback, which the unit list does not name.
def own_unit_with_feedback(name, master):
    if name.startswith("g_feedback."):
        return "g_feedback"
    return own_unit(name, master)


# NETLIST GRAPH
# Drivers and loads of every signal net, read once, so that the traces below run on plain tables.
class Netlist:
    def __init__(self, block):
        self.insts = []
        self.kind = []
        self.inputs = []
        self.outputs = []
        self.index = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.input_port = {}
        self.output_port = collections.defaultdict(list)
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                kind = "macro"
            elif master.getType() in flowdb.PHYSICAL or flowdb.is_fill(master):
                continue
            elif master.isSequential():
                kind = "register"
            else:
                kind = "gate"
            number = len(self.insts)
            self.index[inst.getName()] = number
            self.insts.append(inst)
            self.kind.append(kind)
            pins_in, pins_out = {}, []
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = term.getMTerm().getName()
                if term.isOutputSignal():
                    pins_out.append(net.getId())
                    self.driver[net.getId()] = (number, pin)
                elif term.isInputSignal():
                    pins_in[pin] = net.getId()
                    self.loads[net.getId()].append((number, pin))
            self.inputs.append(pins_in)
            self.outputs.append(pins_out)
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None:
                continue
            if bterm.getIoType() == "INPUT":
                self.input_port[net.getId()] = bterm.getName()
            elif bterm.getIoType() == "OUTPUT":
                self.output_port[net.getId()].append(bterm.getName())

    # Nets reached from these nets through gates, each with the fewest gates passed, and the register and macro
    # pins met on the way. With a limit the search stops after that many nets, once it has met a pin.
    def forward(self, nets, limit=None):
        depth = dict.fromkeys(nets, 0)
        pending = collections.deque(nets)
        ends = []
        examined = 0
        while pending and (limit is None or examined < limit or not ends):
            net = pending.popleft()
            examined += 1
            for number, pin in self.loads.get(net, ()):
                if self.kind[number] != "gate":
                    ends.append((number, pin))
                    continue
                for out in self.outputs[number]:
                    if out not in depth:
                        depth[out] = depth[net] + 1
                        pending.append(out)
        return depth, ends

    # Registers and macros whose outputs reach these nets through gates.
    def backward(self, nets):
        seen = set(nets)
        pending = list(nets)
        starts = set()
        while pending:
            net = pending.pop()
            if net not in self.driver:
                continue
            number, pin = self.driver[net]
            if self.kind[number] != "gate":
                starts.add(number)
                continue
            for source in self.inputs[number].values():
                if source not in seen:
                    seen.add(source)
                    pending.append(source)
        return starts

    # The driver of a net, looking back through buffers and delay cells.
    def source(self, net):
        for _ in range(64):
            if net in self.input_port:
                return ("port", self.input_port[net])
            if net not in self.driver:
                return ("none", None)
            number, pin = self.driver[net]
            master = self.insts[number].getMaster().getName()
            if self.kind[number] == "gate" and master.startswith(("BUF", "HB")) and "A" in self.inputs[number]:
                net = self.inputs[number]["A"]
                continue
            return (self.kind[number], number)
        return ("none", None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--json")
    args = parser.parse_args()

    db, block = flowdb.open_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    netlist = Netlist(block)
    units = label_units(block, own=own_unit_with_feedback)

    def unit_of(number):
        return units.get(netlist.insts[number].getName()) or "unlabelled"

    # PORT CONES
    group_nets = {}
    group_ends = {}
    for label, _ in PORT_GROUPS:
        starts = [net for net, name in netlist.input_port.items() if port_group(name) == label]
        group_nets[label], group_ends[label] = netlist.forward(starts)
    starts = [net for number, kind in enumerate(netlist.kind) if kind != "gate" for net in netlist.outputs[number]]
    register_nets, _ = netlist.forward(starts)
    unknown_ports = sorted(name for name in netlist.input_port.values()
                           if port_group(name) is None and name not in UNTIMED_PORTS)

    # PORT REGISTERS
    # A D pin in the fan-out of an input port, or an output in the fan-in of an output port. The tree and the
    # routed rounds also count the scan inputs of the chains' first registers, which are left out here.
    port_registers = {number for ends in group_ends.values() for number, pin in ends if pin not in ("SI", "SE", "CLK")}
    port_registers.update(netlist.backward(list(netlist.output_port)))
    port_registers = {number for number in port_registers if netlist.kind[number] == "register"
                      and not netlist.insts[number].getMaster().getName().startswith("ICG")}

    def clock_net(number):
        return netlist.inputs[number].get("CLK")

    # SCAN LINKS
    links = collections.Counter()
    link_class = {}
    longest = (0.0, "", "")
    for number, inst in enumerate(netlist.insts):
        if "SI" not in netlist.inputs[number]:
            continue
        kind, driver = netlist.source(netlist.inputs[number]["SI"])
        if kind == "port" and port_group(driver) == "scan_in":
            link_class[number] = "scan shift from scan_in"
        elif kind == "register":
            within = clock_net(number) is not None and clock_net(number) == clock_net(driver)
            link_class[number] = "scan shift, links within one leaf" if within else "scan shift, links between leaves"
            _, sx, sy = inst.findITerm("SI").getAvgXY()
            _, qx, qy = netlist.insts[driver].findITerm("QN").getAvgXY()
            distance = (abs(sx - qx) + abs(sy - qy)) / dbu
            if distance > longest[0]:
                longest = (distance, netlist.insts[driver].getName(), inst.getName())
        else:
            link_class[number] = "scan shift, other driver"
        links[link_class[number]] += 1

    # HOLD CELLS BY ENDPOINT
    several_groups = 0

    # A data pin is taken as fed by the start that reaches the hold cell through the fewest gates, a port group
    # ahead of a register on a tie, since the shortest path is the one that misses hold.
    def feeding_group(net):
        depths = {label: group_nets[label][net] for label, _ in PORT_GROUPS
                  if label != "scan_in" and net in group_nets[label]}
        if not depths or min(depths.values()) > register_nets.get(net, len(netlist.insts)):
            return None, 0
        nearest = min(depths.values())
        return next(label for label in depths if depths[label] == nearest), len(depths)

    def hold_class(number):
        nonlocal several_groups
        seen, ends = netlist.forward(netlist.outputs[number], limit=400)
        votes = collections.Counter()
        group, reaching = feeding_group(netlist.inputs[number].get("A"))
        for end, pin in ends:
            name = netlist.insts[end].getName()
            if netlist.kind[end] == "macro":
                kind = next((kind for kind, head in MACRO_KINDS if name.startswith(head)), "other")
                votes[f"SRAM pins, {kind}"] += 1
            elif pin == "SI":
                votes[link_class.get(end, "scan shift, other driver")] += 1
            elif pin == "CLK":
                votes["clock pins"] += 1
            elif group:
                votes[f"D from {group}"] += 1
            else:
                votes[f"internal D, {unit_of(end)}"] += 1
        for net in seen:
            if net in netlist.output_port:
                votes["output ports"] += 1
        if not votes:
            return "no endpoint"
        if reaching > 1:
            several_groups += 1
        best = max(votes.values())
        tied = [label for label, count in votes.items() if count == best]
        return min(tied, key=lambda label: (HOLD_ORDER.index(label) if label in HOLD_ORDER else len(HOLD_ORDER), label))

    # PADDING BY LEAF
    # A padding buffer is classed by the registers below its chain: by whether any of them faces a port, else
    # gated when a clock gate lies between them and the clock port.
    def gated(net):
        for _ in range(64):
            if net not in netlist.driver:
                return False
            number, pin = netlist.driver[net]
            if netlist.insts[number].getMaster().getName().startswith("ICG"):
                return True
            net = netlist.inputs[number].get("A")
            if net is None:
                return False
        return False

    padded = {label: (set(), set()) for label in PADDING}

    def padding_class(number):
        pending = list(netlist.outputs[number])
        seen = set(pending)
        leaves, registers = set(), set()
        while pending:
            net = pending.pop()
            for load, pin in netlist.loads.get(net, ()):
                if netlist.kind[load] == "register" and pin == "CLK":
                    leaves.add(net)
                    registers.add(load)
                elif netlist.kind[load] == "gate":
                    fresh = [out for out in netlist.outputs[load] if out not in seen]
                    seen.update(fresh)
                    pending.extend(fresh)
        if registers & port_registers:
            label = PADDING[0]
        elif gated(netlist.inputs[number].get("A")):
            label = PADDING[1]
        else:
            label = PADDING[2]
        padded[label][0].update(leaves)
        padded[label][1].update(registers)
        return label

    # CLASSES
    rows = {}
    unclassed = collections.Counter()

    def add(group, label, area, count=1):
        row = rows.setdefault((group, label), [0, 0])
        row[0] += count
        row[1] += area

    macros = collections.Counter()
    macro_area = collections.Counter()
    fill = [0, 0]
    delay_cells = [0, 0]
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            kind = next((kind for kind, head in MACRO_KINDS if name.startswith(head)), "other")
            macros[kind] += 1
            box = inst.getBBox()
            macro_area[kind] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
            continue
        if flowdb.is_fill(master):
            fill[0] += 1
            fill[1] += area
            continue
        if master.getType() in flowdb.PHYSICAL:
            add("physical", "end caps" if name.startswith("PHY_") else "taps", area)
            continue
        cell = master.getName()
        number = netlist.index[name]
        if master.isSequential():
            if cell.startswith("SDF"):
                add("registers", "scan flops (SDF*)", area)
            elif cell.startswith("ICG"):
                add("registers", "clock gates (ICG*)", area)
            else:
                add("registers", "other flops", area)
            continue
        named = next(((group, label) for group, label, pattern in NAMED if pattern.match(name)), None)
        if named == ("hold", "hold"):
            add("hold", hold_class(number), area)
            if name.startswith("hold_fix_"):
                delay_cells[0] += 1
                delay_cells[1] += area
        elif named == ("clock tree", "padding"):
            add("clock tree", padding_class(number), area)
        elif named and named[0] == "repair" and any(
                term.isOutputSignal() and term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
                for term in inst.getITerms()):
            add("clock tree", f"clock net repair ({named[1]})", area)
        elif named:
            add(*named, area)
        elif SYNTHESIS.match(name):
            if cell.startswith("BUF"):
                add("logic", "synthesis buffers", area)
            elif cell.startswith("INV"):
                add("logic", "synthesis inverters", area)
            elif cell.startswith("TIE"):
                add("logic", "tie cells", area)
            else:
                add("logic", f"logic, {unit_of(number)}", area)
        else:
            unclassed[pattern_of(name)] += 1
            add("unclassed", pattern_of(name), area)

    # TABLE
    square = dbu * dbu
    figures = flowdb.utilization(block)
    order = ["synthesis buffers", "synthesis inverters", "tie cells", "scan flops (SDF*)", "other flops",
             "clock gates (ICG*)"]
    for _, label, _ in NAMED:
        order += {"padding": PADDING, "hold": HOLD_ORDER}.get(label, [label])
    order += ["taps", "end caps"]

    last = ["output ports", "clock pins", "no endpoint"]

    # Units lead the logic rows, by area. Elsewhere the rows by unit follow the fixed ones, by area.
    def place(item):
        (group, label), (count, area) = item
        known = label in order
        rank = 2 if label in last else int(known == (group == "logic"))
        return (GROUPS.index(group) if group in GROUPS else len(GROUPS), rank,
                order.index(label) if known else last.index(label) if label in last else -area)

    ordered = sorted(rows.items(), key=place)
    print(f"area_table: {args.odb}")
    print(f"{'class':<58} {'count':>8} {'area (um2)':>12}")
    table = []
    total_count, total_area = 0, 0
    for group in list(GROUPS) + ["unclassed"]:
        members = [(label, count, area) for (member, label), (count, area) in ordered if member == group]
        if not members:
            continue
        print(group.upper())
        for label, count, area in members:
            print(f"  {label:<56} {count:>8} {area / square:>12.1f}")
            table.append({"group": group, "class": label, "count": count, "area_um2": area / square})
        group_count = sum(count for _, count, _ in members)
        group_area = sum(area for _, _, area in members)
        print(f"  {'total ' + group:<56} {group_count:>8} {group_area / square:>12.1f}")
        total_count += group_count
        total_area += group_area
    cell_area = total_area / square
    free = figures["core_um2"] - figures["macro_um2"] - figures["blockage_um2"]
    utilization = 100.0 * cell_area / free
    print(f"{'cells':<58} {total_count:>8} {cell_area:>12.1f}")
    for kind, count in sorted(macros.items()):
        print(f"{'macros, ' + kind + ' (not in the cell total)':<58} {count:>8} {macro_area[kind] / square:>12.1f}")
    if fill[0]:
        print(f"{'fill (not in the cell total)':<58} {fill[0]:>8} {fill[1] / square:>12.1f}")
    print(f"utilization: free core {free:.1f} um2, cells {cell_area:.1f} um2, {utilization:.2f}%; "
          f"check_utilization: cells {figures['cell_um2']:.1f} um2, {figures['utilization_pct']:.2f}%")
    farthest = f"{longest[0]:.1f} um ({longest[1]}/QN to {longest[2]}/SI)" if longest[1] else "none"
    print(f"scan links: {links['scan shift, links within one leaf']} within one leaf, "
          f"{links['scan shift, links between leaves']} between leaves, {links['scan shift from scan_in']} from scan_in, "
          f"{links['scan shift, other driver']} through other cells; longest {farthest}")
    for label in PADDING:
        leaves, registers = padded[label]
        if leaves:
            print(f"{label}: {len(leaves)} leaves, {len(registers)} registers, "
                  f"{len(registers & port_registers)} of them port registers")
    if delay_cells[0]:
        print(f"hold rows: {delay_cells[0]} of them are the last round's delay cells (hold_fix_*), "
              f"{delay_cells[1] / square:.1f} um2")
    if not rows.get(("clock tree", "tree buffers (clkbuf*)")):
        print("scan links: no clock tree yet, so a leaf is a clock port's net or a clock gate's output")
    if several_groups:
        print(f"hold cells reached from several port groups, classed by the nearest: {several_groups}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"database": args.odb, "rows": table, "cells": {"count": total_count, "area_um2": cell_area},
                       "macros": {kind: {"count": count, "area_um2": macro_area[kind] / square}
                                  for kind, count in macros.items()},
                       "fill": {"count": fill[0], "area_um2": fill[1] / square},
                       "utilization": dict(figures, free_um2=free, table_pct=utilization),
                       "links": {"within one leaf": links["scan shift, links within one leaf"],
                                 "between leaves": links["scan shift, links between leaves"],
                                 "from scan_in": links["scan shift from scan_in"],
                                 "through other cells": links["scan shift, other driver"],
                                 "longest_um": longest[0], "longest": list(longest[1:])},
                       "padding": {label: {"leaves": len(leaves), "registers": len(registers),
                                           "port_registers": len(registers & port_registers)}
                                   for label, (leaves, registers) in padded.items()},
                       "hold_delay_cells": {"count": delay_cells[0], "area_um2": delay_cells[1] / square},
                       "unclassed": dict(unclassed)}, out, indent=1)

    # CHECKS
    failures = []
    if abs(cell_area - figures["cell_um2"]) > 1e-6 or abs(utilization - figures["utilization_pct"]) > 1e-6:
        failures.append(f"cell area {cell_area:.6f} um2 differs from check_utilization's {figures['cell_um2']:.6f} um2")
    for pattern, count in sorted(unclassed.items()):
        failures.append(f"{count} cells named {pattern} fall into no class")
    for name in unknown_ports:
        failures.append(f"input port {name} belongs to no port group")
    for failure in failures:
        print(f"area_table: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("area_table: PASS")


if __name__ == "__main__":
    main()
