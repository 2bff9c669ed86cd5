import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KIT_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")
CLOCKS = ("clk", "axi_clk")
CHAINS = 16


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# KIT MODELS
def kit_modules(kit):
    modules = {}
    primitives = {}
    for file in KIT_FILES:
        text = open(os.path.join(kit, file)).read()
        for match in re.finditer(r"`ifdef (_udp_def_\w+)\s.*?`endif", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def directions(text):
    ports = {}
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", text))
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("input", "output", "inout"):
            index += 1
            continue
        direction = tokens[index]
        index += 1
        depth = 0
        while index < len(tokens) and tokens[index] not in (";", ")", "input", "output", "inout"):
            token = tokens[index]
            if token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif depth == 0 and re.match(r"[A-Za-z_]", token) and token not in ("logic", "wire", "reg", "signed"):
                ports[token] = direction
            index += 1
    return ports


# Writes the kit model of every master in the netlist under its own threshold-voltage name.
def write_library(masters, kit, target):
    modules, primitives = kit_modules(kit)
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    pins = {}
    for master in sorted(masters):
        match = FLAVOUR.match(master)
        source = modules.get(master) or (match and modules.get(match.group(1) + "R"))
        if source is None:
            continue
        text = re.sub(r"^module\s+\w+", f"module {master}", source, count=1)
        # Flop outputs change 10 ps after the clock, so a zero-delay clock tree of any depth cannot race the data.
        if master.startswith(("SDF", "DFF")):
            text, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.01) (\1,", text)
            if count != 1:
                sys.exit(f"chains: no output buffer found in the model of {master}")
        lines += ["`celldefine", text, "`endcelldefine"]
        pins[master] = directions(source)
    open(target, "w").write("\n".join(lines) + "\n")
    return pins


# NETLIST
def expression(tokens, index):
    if tokens[index] == ")":
        return [], index
    if tokens[index] == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            items, index = expression(tokens, index)
            nets += items
        return nets, index + 1
    name = unescape(tokens[index])
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return [name], index


def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    top = tokens.index("module")
    index = tokens.index(";", top) + 1
    ports = {}
    instances = {}
    assigns = {}
    while tokens[index] != "endmodule":
        head = tokens[index]
        if head in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            body = tokens[index + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if head == "wire":
                    continue
                name = unescape(name)
                if width is None:
                    ports[name] = head
                else:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = head
            index = end + 1
        elif head == "assign":
            left, index = expression(tokens, index + 1)
            right, index = expression(tokens, index + 1)
            for target, source in zip(left, right):
                assigns[target] = source
            index += 1
        else:
            master = head
            name = unescape(tokens[index + 1])
            index += 3
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                nets, index = expression(tokens, index + 3)
                connections[pin] = nets
                index += 1
            instances[name] = (master, connections)
            index += 2
    return ports, instances, assigns


# CHAIN FILE
def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"chains: {path}:{number} is not a chain line")
        names = [field.replace("\\", "") for field in fields[2:]]
        if int(fields[1]) != len(names):
            sys.exit(f"chains: {path}:{number} gives length {fields[1]} but lists {len(names)} flops")
        if int(fields[0]) in chains:
            sys.exit(f"chains: {path}:{number} repeats chain {fields[0]}")
        chains[int(fields[0])] = names
    return chains


class Tracer:
    def __init__(self, ports, instances, assigns, pins):
        self.ports = ports
        self.instances = instances
        self.assigns = assigns
        self.pins = pins
        self.driver = {}
        for name, (master, connections) in instances.items():
            for pin, nets in connections.items():
                if pins.get(master, {}).get(pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)
        self.clock_of = {}

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def step(self, net):
        if net in self.assigns:
            return None, None, self.assigns[net]
        if net not in self.driver:
            return None, None, None
        name, pin = self.driver[net]
        return name, pin, None

    # Walks back from scan_out through buffers, inverters and flops to scan_in.
    def chain(self, index):
        flops, buffers, inverters = [], 0, 0
        net, start = f"scan_out[{index}]", f"scan_in[{index}]"
        visited = set()
        problem = None
        while net != start and problem is None:
            if net in visited:
                problem = f"loops at net {net}"
                break
            visited.add(net)
            name, pin, source = self.step(net)
            master = self.instances[name][0] if name else None
            if self.ports.get(net) == "input":
                problem = f"reaches input port {net}"
            elif source is not None:
                net = source
            elif name is None:
                problem = f"net {net} has no driver"
            elif master.startswith("SDFH") and pin == "QN":
                flops.append(name)
                net = self.pin_net(name, "SI")
            elif master.startswith(("BUF", "HB")):
                buffers += 1
                net = self.pin_net(name, "A")
            elif master.startswith("INV"):
                inverters += 1
                net = self.pin_net(name, "A")
            else:
                problem = f"passes through {master} {name}"
            if net is None and problem is None:
                problem = f"{name} has no single net on its input"
        return flops[::-1], buffers, inverters, problem

    def clock(self, net, depth=0):
        if net in self.clock_of:
            return self.clock_of[net]
        port = None
        if self.ports.get(net) == "input":
            port = net
        elif depth < 64:
            name, pin, source = self.step(net)
            if source is not None:
                port = self.clock(source, depth + 1)
            elif name is not None:
                master = self.instances[name][0]
                if master.startswith(("BUF", "HB", "INV")):
                    port = self.clock(self.pin_net(name, "A"), depth + 1)
                elif master.startswith("ICG"):
                    port = self.clock(self.pin_net(name, "CLK"), depth + 1)
        self.clock_of[net] = port
        return port


def main(netlist, chain_file, build, kit):
    ports, instances, assigns = read_netlist(netlist)
    masters = {master for master, _ in instances.values()}
    library = os.path.join(build, "cells.v")
    pins = write_library(masters, kit, library)
    for path in glob.glob(os.path.join(os.path.dirname(__file__), "..", "..", "macros", "*.sv")):
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", open(path).read(), re.S | re.M):
            pins[match.group(1)] = directions(match.group(0))
    unknown = sorted(masters - set(pins))
    if unknown:
        sys.exit(f"chains: no model for {', '.join(unknown)}")
    expected = read_chains(chain_file)
    tracer = Tracer(ports, instances, assigns, pins)
    faults = 0

    flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    listed = [name for names in expected.values() for name in names]
    if len(listed) != len(set(listed)):
        print(f"chains: {len(listed) - len(set(listed))} flops are listed twice in the chain file")
        faults += 1

    table = []
    traced_flops = set()
    print(f"{'chain':>5} {'file':>6} {'netlist':>7} {'buffers':>7} {'inverters':>9} {'clock':>8}  structure")
    for index in range(CHAINS):
        chain, buffers, inverters, problem = tracer.chain(index)
        traced_flops.update(chain)
        clocks = sorted({tracer.clock(tracer.pin_net(name, "CLK")) or "unknown" for name in chain})
        names = expected.get(index)
        verdict = "matches"
        if problem:
            verdict = problem
        elif names is None:
            verdict = "missing from the chain file"
        elif len(names) != len(chain):
            verdict = "length differs from the chain file"
        elif names != chain:
            position = next(k for k, (a, b) in enumerate(zip(names, chain)) if a != b)
            verdict = f"order differs at position {position} (file {names[position]}, netlist {chain[position]})"
        elif len(clocks) != 1 or clocks[0] not in CLOCKS:
            verdict = f"clocked from {'+'.join(clocks)}"
        if verdict != "matches":
            faults += 1
        length = len(names) if names is not None else len(chain)
        clock = clocks[0] if len(clocks) == 1 and clocks[0] in CLOCKS else "clk"
        table.append(f"{index} {length} {(length + inverters) % 2} {int(clock == 'axi_clk')}")
        print(f"{index:>5} {len(names) if names else 0:>6} {len(chain):>7} {buffers:>7} {inverters:>9} {'+'.join(clocks):>8}  {verdict}")

    extra = sorted(set(expected) - set(range(CHAINS)))
    if extra:
        print(f"chains: the chain file has chains beyond {CHAINS - 1}: {extra}")
        faults += 1
    outside = flops - traced_flops
    if outside:
        print(f"chains: {len(outside)} scan flops sit on no chain, first {sorted(outside)[0]}")
        faults += 1

    open(os.path.join(build, "chain_table.txt"), "w").write("\n".join(table) + "\n")
    print(f"chains: {len(traced_flops)} of {len(flops)} scan flops traced, {faults} structural faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))
