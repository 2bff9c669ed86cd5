import os
import sys

import odb

CHAINS = 16
AXI_CHAIN = 15                  # the one chain on axi_clk
BAND_UM = 8.0                   # height of the serpentine bands


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


# Follows a clock net back through buffers, inverters and clock gates to its port.
def clock_port(net, depth=0):
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    term = driver(net)
    if term is None:
        return None
    inst = term.getInst()
    source = inst.findITerm("CLK") or inst.findITerm("A")
    return clock_port(source.getNet() if source else None, depth + 1)


def serpentine(flops, units):
    bands = {}
    for inst in flops:
        x, y = inst.getLocation()
        bands.setdefault(int(y / (BAND_UM * units)), []).append((x, inst.getName(), inst))
    order = []
    for number, band in enumerate(sorted(bands)):
        order += [item[2] for item in sorted(bands[band], reverse=number % 2 == 1)]
    return order


def split(flops, count):
    size, extra = divmod(len(flops), count)
    chains, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        chains.append(flops[start:end])
        start = end
    return chains


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return net


def output_net(block, inst):
    term = inst.findITerm("QN")
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
        term.connect(net)
    return net


# scan_out is tied low in the RTL through a buffer: that buffer now takes the chain's last output.
def drive_port(block, name, net, near):
    port = port_net(block, name)
    term = driver(port)
    if term is None or not term.getInst().getMaster().getName().startswith("BUF"):
        if term is not None:
            term.disconnect()
        buffer = odb.dbInst.create(block, block.getDb().findMaster("BUFx2_ASAP7_75t_L"), f"scan_out_buffer_{name[9:-1]}")
        buffer.findITerm("Y").connect(port)
        term = buffer.findITerm("Y")
    buffer = term.getInst()
    old = buffer.findITerm("A").getNet()
    buffer.findITerm("A").connect(net)
    if buffer.getPlacementStatus() == "NONE":
        buffer.setLocation(*near.getLocation())
        buffer.setPlacementStatus("PLACED")
    return old


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # DOMAINS
    domains = {"clk": [], "axi_clk": []}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        port = clock_port(inst.findITerm("CLK").getNet())
        if port not in domains:
            sys.exit(f"scan_stitch: {inst.getName()} is clocked from {port}, not clk or axi_clk")
        domains[port].append(inst)
    print(f"scan_stitch: {len(domains['clk'])} flops on clk, {len(domains['axi_clk'])} on axi_clk")

    # CHAINS
    chains = split(serpentine(domains["clk"], units), CHAINS - 1)
    chains.insert(AXI_CHAIN, serpentine(domains["axi_clk"], units))
    ties = set()
    listing = []
    for index, chain in enumerate(chains):
        if not chain:
            sys.exit(f"scan_stitch: chain {index} is empty")
        previous = port_net(block, f"scan_in[{index}]")
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = output_net(block, inst)
        ties.add(drive_port(block, f"scan_out[{index}]", previous, chain[-1]))
        listing.append(f"{index} {len(chain)} " + " ".join(inst.getName() for inst in chain))
        print(f"scan_stitch: chain {index} holds {len(chain)} flops")

    # Tie cells whose nets now drive nothing go.
    for net in ties:
        if net is None or any(term.isInputSignal() for term in net.getITerms()) or net.getBTerms():
            continue
        for term in list(net.getITerms()):
            odb.dbInst.destroy(term.getInst())
        odb.dbNet.destroy(net)

    open(os.path.join(os.path.dirname(target), "scan_chains.txt"), "w").write("\n".join(listing) + "\n")
    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
