import argparse
import collections
import fnmatch
import glob
import re

import flowdb
import odb

# TARGETS
KEEP_OUT_UM = 1.0               # rows keep this far from every macro edge
MIN_CHANNEL_UM = 8.0            # free space in front of each macro's pin edge
ORIENTATIONS = {"R0", "MY", "MX", "R180"}
CHAINS = 16
AXI_CHAIN = 15
TOP_SIGNAL_LAYER = 7            # M7
SUPPLY_LAYERS = ("M8", "M9")
PIN_SIDES = [                   # first match wins
    ("south", ["lookup*", "train*", "fill*", "clk", "rst_n"]),
    ("north", ["l2_*", "mc_pressure*"]),
    ("west", ["axi_*", "scan_en", "scan_in*", "scan_out*"]),
]
PIN_LAYERS = {"south": "M5", "north": "M5", "west": "M4"}

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("scripts", nargs="+", help="flow scripts whose routing layers are checked")
parser.add_argument("--min-utilization", type=float, default=45.0)
parser.add_argument("--max-utilization", type=float, default=54.0)
args = parser.parse_args()

db, block = flowdb.open_block(args.odb)
um = lambda value: flowdb.microns(block, value)
failures = collections.Counter()


# Prints the first ten findings of each kind and counts the rest.
def fail(text, kind=None):
    kind = kind or text
    failures[kind] += 1
    if failures[kind] <= 10:
        print(f"floorplan: FAIL {text}")
    elif failures[kind] == 11:
        print(f"floorplan: FAIL more of the kind above follow, counted only")


# UTILIZATION
figures = flowdb.utilization(block)
print(f"floorplan: utilization {figures['utilization_pct']:.2f}%")
if not args.min_utilization <= figures["utilization_pct"] <= args.max_utilization:
    fail(f"utilization {figures['utilization_pct']:.2f}% outside {args.min_utilization} to {args.max_utilization}%")

# MACROS
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 15:
    fail(f"{len(macros)} macros, 15 expected")
boxes = {inst.getName(): inst.getBBox() for inst in macros}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def corners(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


for inst in macros:
    name = inst.getName()
    box = corners(boxes[name])
    if inst.getOrient() not in ORIENTATIONS:
        fail(f"{name} is turned {inst.getOrient()}, so its M4 pins leave their preferred direction")
    if box[0] < um(core.xMin()) or box[1] < um(core.yMin()) or box[2] > um(core.xMax()) or box[3] > um(core.yMax()):
        fail(f"{name} reaches outside the core")
    for other in macros:
        if other.getName() > name and overlaps(box, corners(boxes[other.getName()])):
            fail(f"{name} overlaps {other.getName()}")

    # The pin edge is the macro side nearest to its signal pins, and must be vertical with free space in front.
    pins = [term.getBBox() for term in inst.getITerms() if term.getMTerm().getSigType() == "SIGNAL"]
    middle = sum(um(pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    bottom = sum(um(pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
    sides = {"west": abs(middle - box[0]), "east": abs(box[2] - middle),
             "south": abs(bottom - box[1]), "north": abs(box[3] - bottom)}
    side = min(sides, key=sides.get)
    if side not in ("west", "east"):
        fail(f"{name} has its pin edge on the {side}")
        continue
    if side == "west":
        front = (box[0] - MIN_CHANNEL_UM, box[1], box[0], box[3])
        clear = box[0] - MIN_CHANNEL_UM >= um(core.xMin()) - 1e-6
    else:
        front = (box[2], box[1], box[2] + MIN_CHANNEL_UM, box[3])
        clear = box[2] + MIN_CHANNEL_UM <= um(core.xMax()) + 1e-6
    if not clear:
        fail(f"{name} faces the core edge with its pins")
    for other in macros:
        if other is not inst and overlaps(front, corners(boxes[other.getName()])):
            fail(f"{name} faces {other.getName()} with its pins, closer than {MIN_CHANNEL_UM} um")

# KEEP-OUTS
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.getPlacementStatus() == "NONE":
        continue
    box = corners(inst.getBBox())
    for name, macro in boxes.items():
        zone = corners(macro)
        zone = (zone[0] - KEEP_OUT_UM + 1e-3, zone[1] - KEEP_OUT_UM + 1e-3,
                zone[2] + KEEP_OUT_UM - 1e-3, zone[3] + KEEP_OUT_UM - 1e-3)
        if overlaps(box, zone):
            fail(f"{inst.getName()} lies within {KEEP_OUT_UM} um of {name}", "keep-out")
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    zone = corners(blockage.getBBox())
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and overlaps(corners(inst.getBBox()), zone):
            fail(f"{inst.getName()} lies in a hard blockage", "blockage")

# TAPS IN EVERY ROW
taps = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_WELLTAP":
        x, y = inst.getLocation()
        taps.setdefault(y, []).append(x)
bare = 0
for row in block.getRows():
    box = row.getBBox()
    if not any(box.xMin() <= x < box.xMax() for x in taps.get(box.yMin(), [])):
        bare += 1
if bare:
    fail(f"{bare} rows hold no tap")
print(f"floorplan: {block.getRows().__len__()} rows, {sum(len(x) for x in taps.values())} taps")

# PIN SIDES
die = block.getDieArea()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    expected = next((side for side, patterns in PIN_SIDES
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if expected is None:
        fail(f"port {name} has no side in the floorplan")
        continue
    pins = bterm.getBPins()
    if len(pins) != 1 or not pins[0].getBoxes():
        fail(f"port {name} is not placed")
        continue
    shape = pins[0].getBoxes()[0]
    touches = {"south": shape.yMin() == die.yMin(), "north": shape.yMax() == die.yMax(),
               "west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax()}
    if not touches[expected]:
        fail(f"port {name} is not on the {expected} edge", "pin side")
    if shape.getTechLayer().getName() != PIN_LAYERS[expected]:
        fail(f"port {name} is on {shape.getTechLayer().getName()}, not {PIN_LAYERS[expected]}")

# SCAN CHAINS
def clock_port(net, depth=0):
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for term in net.getITerms():
        if term.isOutputSignal():
            inst = term.getInst()
            source = inst.findITerm("CLK") or inst.findITerm("A")
            return clock_port(source.getNet() if source else None, depth + 1)
    return None


# Follows a net back through buffers to the input port that drives it.
def reach_back(net, depth=0):
    if net is None or depth > 32:
        return []
    if net.getBTerms():
        return list(net.getBTerms())
    for term in net.getITerms():
        if term.isOutputSignal() and term.getInst().getMaster().getName().startswith("BUF"):
            return reach_back(term.getInst().findITerm("A").getNet(), depth + 1)
    return []


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
if plain:
    fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
# Follows a net through buffers and inverters, as repair leaves them, to the scan inputs and ports it reaches.
def reach(net):
    inputs, ports, pending, visited = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                inputs.append(term)
            elif inst.getMaster().getName().startswith(("BUF", "INV")):
                pending.append(inst.findITerm("Y").getNet())
    return inputs, ports


seen = set()
lengths = []
for index in range(CHAINS):
    start = block.findBTerm(f"scan_in[{index}]")
    net = start.getNet() if start else None
    length, domains, ended = 0, set(), False
    while net is not None and length <= len(scan_flops):
        loads, ports = reach(net)
        if len(loads) > 1:
            fail(f"chain {index} forks at net {net.getName()}")
            break
        if not loads:
            ended = [port for port in ports if port.startswith("scan_out")] == [f"scan_out[{index}]"]
            break
        inst = loads[0].getInst()
        if inst.getName() in seen:
            fail(f"chain {index} meets {inst.getName()} a second time")
            break
        seen.add(inst.getName())
        enable = inst.findITerm("SE").getNet()
        if enable is None or not any(bterm.getName() == "scan_en" for bterm in reach_back(enable)):
            fail(f"{inst.getName()} takes its scan enable from elsewhere than scan_en")
        domains.add(clock_port(inst.findITerm("CLK").getNet()))
        length += 1
        net = inst.findITerm("QN").getNet()
    if not ended:
        fail(f"chain {index} does not reach scan_out[{index}] alone")
    expected = {"axi_clk"} if index == AXI_CHAIN else {"clk"}
    if domains != expected:
        fail(f"chain {index} is clocked by {sorted(map(str, domains))}, expected {sorted(expected)}")
    lengths.append(length)
missing = scan_flops - seen
if missing:
    fail(f"{len(missing)} scan flops are on no chain, first {sorted(missing)[0]}")
core_lengths = [length for index, length in enumerate(lengths) if index != AXI_CHAIN]
if core_lengths and max(core_lengths) - min(core_lengths) > 1:
    fail(f"clk chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
print(f"floorplan: chains of {lengths} flops")

# ROUTING LAYERS
layer_number = lambda name: int(re.fullmatch(r"M(\d+)", name).group(1))
settings = 0
for path in args.scripts:
    for found in glob.glob(path):
        text = open(found).read()
        for low, high in re.findall(r"set_routing_layers\s+-(?:signal|clock)\s+M(\d+)-M(\d+)", text):
            settings += 1
            if int(high) > TOP_SIGNAL_LAYER:
                fail(f"{found} routes signals up to M{high}")
        for high in re.findall(r"-top_routing_layer\s+M(\d+)", text):
            settings += 1
            if int(high) > TOP_SIGNAL_LAYER:
                fail(f"{found} routes signals up to M{high}")
if not settings:
    fail("no routing layer setting found in the flow scripts")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if bterm.getSigType() not in ("POWER", "GROUND") and layer_number(shape.getTechLayer().getName()) > TOP_SIGNAL_LAYER:
                fail(f"port {bterm.getName()} is above M{TOP_SIGNAL_LAYER}")
# Signal wires, once routed, stay at or below the top signal layer.
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
        elif operation == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
        else:
            layer = None
        if layer and re.fullmatch(r"M\d+", layer) and layer_number(layer) > TOP_SIGNAL_LAYER:
            fail(f"net {net.getName()} is routed on {layer}")
            break
        operation = decoder.next()
supply = {(net.getName(), layer) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
          for swire in net.getSWires() for shape in swire.getWires()
          if not shape.isVia() for layer in [shape.getTechLayer().getName()] if layer in SUPPLY_LAYERS}
for net in ("VDD", "VSS"):
    for layer in SUPPLY_LAYERS:
        if (net, layer) not in supply:
            fail(f"{net} has no straps on {layer}")

if failures:
    raise SystemExit(f"floorplan: FAIL, {sum(failures.values())} findings")
print("floorplan: PASS")
