#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : netlist edits from the released and patched synthesis
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Parser  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1
CANDIDATES = 4

SYMMETRIC = re.compile(r"sg13g2_(and|nand|or|nor|xor|xnor)\d_")
BUFFER = re.compile(r"sg13g2_buf_")
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def family(master):
    return re.sub(r"_\d+$", "", master)


def bus_base(net):
    return re.sub(r"\[\d+\]$", "", net)


# ---------------------------------------------------------------- Liberty functions
# A function is parsed into a tree of ("var", pin), ("const", bit),
# ("not", x), ("and", [..]), ("or", [..]) and ("xor", [a, b]).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def postfix():
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = postfix()
        while peek() == "^":
            take()
            node = ("xor", [node, postfix()])
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise SystemExit(f"eco_patch: cannot read the function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    if kind == "and":
        result = MASK
        for term in tree[1]:
            result &= evaluate(term, values)
        return result
    if kind == "or":
        result = 0
        for term in tree[1]:
            result |= evaluate(term, values)
        return result
    return evaluate(tree[1][0], values) ^ evaluate(tree[1][1], values)


# ---------------------------------------------------------------- libraries
# Pin directions and output functions of every cell, and the cells that hold
# state or stand as blocks. Their outputs cut a cone and their inputs are
# compare points.
class Library:
    def __init__(self, paths, block_paths):
        self.pins = {}
        self.functions = {}
        self.state = set()
        for path in paths + block_paths:
            self.read(path, path in block_paths)

    def read(self, path, blocks):
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        for line in open(path, errors="replace"):
            text = line.split("/*")[0]
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                cell_depth = depth
                self.pins.setdefault(cell, {})
                if blocks:
                    self.state.add(cell)
            elif cell:
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and depth == cell_depth + 1:
                    pin = match.group(2)
                if re.match(r"\s*(ff|latch|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    self.state.add(cell)
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                if match and pin:
                    self.pins[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
                if match and pin:
                    self.functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
            depth += text.count("{") - text.count("}")
            if cell and depth <= cell_depth:
                cell = None
                pin = None

    def is_output(self, cell, pin):
        if cell not in self.pins:
            raise SystemExit(f"eco_patch: no Liberty view of {cell}")
        return self.pins[cell].get(bus_base(pin), self.pins[cell].get(pin)) == "output"

    def tie_value(self, cell):
        functions = self.functions.get(cell, {})
        if cell in self.state or len(functions) != 1:
            return None
        tree = next(iter(functions.values()))
        return tree[1] if tree[0] == "const" else None


# ---------------------------------------------------------------- netlist
# A flat netlist with each bus pin taken bit by bit, [N-1:0] as written.
class Netlist:
    def __init__(self, path, library, tag):
        modules = Parser(open(path).read()).modules()
        if len(modules) != 1:
            raise SystemExit(f"eco_patch: {path} is not flat")
        self.module = next(iter(modules.values()))
        self.library = library
        self.tag = tag
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for instance in self.module.instances:
            pins = {}
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = net
            self.cells[instance.name] = (instance.cell, pins)
            for pin, net in pins.items():
                if library.is_output(instance.cell, pin):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.ports = self.module.ports
        self.values = {}
        self.structure = {}
        self.clock_ports = set()

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin)

    def inputs(self, name):
        cell, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.library.is_output(cell, pin)}

    def is_state(self, name):
        return self.master(name) in self.library.state

    def output_ports(self):
        bits = []
        for port, kind in self.ports.items():
            if kind != "output":
                continue
            if port in self.module.ranges:
                high, low = self.module.ranges[port]
                step = -1 if high >= low else 1
                bits += [f"{port}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(port)
        return bits

    # A cone ends at a register, gate or block output, a port or a constant.
    # A net that nobody drives reads 0, as in sign-off's comparison.
    def leaf(self, net):
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if net not in self.driver:
            if self.ports.get(bus_base(net)) == "input" or self.ports.get(net) == "input":
                return ("port", net)
            return ("const", 0)
        name, pin = self.driver[net]
        master = self.master(name)
        tie = self.library.tie_value(master)
        if tie is not None:
            return ("const", tie)
        if self.is_state(name):
            return ("out", name, pin)
        return None

    # Nets of the cone below each given net, in order from the leaves up
    def cone_order(self, nets):
        order = []
        seen = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in seen and not expanded:
                    continue
                if expanded:
                    order.append(net)
                    continue
                seen.add(net)
                stack.append((net, True))
                if self.leaf(net) is None:
                    name, pin = self.driver[net]
                    for source in self.inputs(name).values():
                        if source not in seen:
                            stack.append((source, False))
        return order

    # Random values of every net from the same values at the leaves, and a
    # signature of its structure in which drive strength, buffers and the
    # order of exchangeable inputs do not count.
    def simulate(self, leaf_values):
        for net in self.cone_order(list(self.driver) + [net for net in self.loads]):
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf[0] == "const":
                    self.values[net] = MASK if leaf[1] else 0
                else:
                    self.values[net] = leaf_values(leaf)
                self.structure[net] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                continue
            name, pin = self.driver[net]
            master = self.master(name)
            inputs = self.inputs(name)
            values = {pin_name: self.values[source] for pin_name, source in inputs.items()}
            self.values[net] = evaluate(self.library.functions[master][pin], values)
            if BUFFER.match(master):
                self.structure[net] = self.structure[inputs["A"]]
                continue
            terms = sorted((pin_name, self.structure[source]) for pin_name, source in inputs.items())
            if SYMMETRIC.match(master):
                terms = sorted(self.structure[source] for source in inputs.values())
            self.structure[net] = hashlib.sha1(repr((family(master), pin, terms)).encode()).hexdigest()


def leaf_values(seed):
    def value(leaf):
        return random.Random(f"{seed}:{leaf}").getrandbits(WIDTH)
    return value


# ---------------------------------------------------------------- proofs
# The pairs of an old and a new net are written as one miter with an output
# for each pair, which ABC sweeps for equal nodes. A pair is proved equal
# where its output becomes constant 0. A pair that it leaves open is taken
# as differing, which can only copy more gates than needed.
class Miter:
    def __init__(self):
        self.ids = {}
        self.lines = []
        self.inputs = set()
        self.count = 0

    def symbol(self, key):
        if key not in self.ids:
            self.ids[key] = f"s{len(self.ids)}"
        return self.ids[key]

    def signal(self, netlist, net):
        leaf = netlist.leaf(net)
        if leaf is None:
            return self.symbol((netlist.tag, net))
        symbol = self.symbol(leaf)
        if leaf[0] != "const":
            self.inputs.add(symbol)
        return symbol

    def node(self, tree, names):
        kind = tree[0]
        if kind == "var":
            return names[tree[1]]
        self.count += 1
        out = f"t{self.count}"
        if kind == "const":
            self.lines.append(f".names {out}\n" + ("1\n" if tree[1] else ""))
        elif kind == "not":
            self.lines.append(f".names {self.node(tree[1], names)} {out}\n0 1\n")
        else:
            terms = [self.node(term, names) for term in tree[1]]
            if kind == "and":
                cubes = "1" * len(terms) + " 1\n"
            elif kind == "or":
                cubes = "".join("-" * i + "1" + "-" * (len(terms) - i - 1) + " 1\n" for i in range(len(terms)))
            else:
                cubes = "01 1\n10 1\n"
            self.lines.append(f".names {' '.join(terms)} {out}\n{cubes}")
        return out

    def cone(self, netlist, nets):
        for net in netlist.cone_order(sorted(nets)):
            if netlist.leaf(net) is not None:
                continue
            name, pin = netlist.driver[net]
            names = {pin_name: self.signal(netlist, source) for pin_name, source in netlist.inputs(name).items()}
            out = self.node(netlist.library.functions[netlist.master(name)][pin], names)
            self.lines.append(f".names {out} {self.signal(netlist, net)}\n1 1\n")


def prove(old, new, pairs, abc, work):
    if not pairs:
        return {}
    miter = Miter()
    miter.cone(old, {pair[0] for pair in pairs})
    miter.cone(new, {pair[1] for pair in pairs})
    outputs = []
    for index, (old_net, new_net) in enumerate(pairs):
        outputs.append(f"p{index}")
        miter.lines.append(f".names {miter.signal(old, old_net)} {miter.signal(new, new_net)} p{index}\n01 1\n10 1\n")
    source = os.path.join(work, "miter.blif")
    swept = os.path.join(work, "swept.blif")
    with open(source, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(sorted(miter.inputs)) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(f".names {miter.symbol(('const', 0))}\n.names {miter.symbol(('const', 1))}\n1\n")
        handle.write("".join(miter.lines) + ".end\n")
    result = subprocess.run(abc + ["-c", f"read_blif {source}; strash; fraig -C 100000; write_blif {swept}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(swept):
        raise SystemExit(f"eco_patch: ABC failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    zero = set()
    lines = open(swept).read().split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == ".names" and words[1] in outputs:
            following = lines[index + 1].strip() if index + 1 < len(lines) else "."
            if following in ("0", "") or following.startswith("."):
                zero.add(words[1])
    os.remove(source)
    os.remove(swept)
    return {pair: f"p{index}" in zero for index, pair in enumerate(pairs)}


# ---------------------------------------------------------------- comparison
# Compare points are the inputs of every register, clock gate and block and
# every output port. A point differs where its simulated values differ, or
# where its structure differs and ABC does not prove the cones equal.
def compare(old, new, abc, work):
    added = sorted(name for name in new.cells if new.is_state(name) and name not in old.cells)
    removed = sorted(name for name in old.cells if old.is_state(name) and name not in new.cells)
    points = []
    for name in sorted(new.cells):
        if not new.is_state(name) or name in added:
            continue
        if family(new.master(name)) != family(old.master(name)):
            raise SystemExit(f"eco_patch: {name} changes from {old.master(name)} to {new.master(name)}")
        for pin, net in sorted(new.inputs(name).items()):
            points.append(((name, pin), old.pin_net(name, pin), net))
    for port in new.output_ports():
        points.append((("port", port), port, port))

    changed = []
    doubtful = []
    for point, old_net, new_net in points:
        if old_net is None:
            changed.append(point)
        elif old.values[old_net] != new.values[new_net]:
            changed.append(point)
        elif old.structure[old_net] != new.structure[new_net]:
            doubtful.append((point, old_net, new_net))
    proofs = prove(old, new, [(old_net, new_net) for point, old_net, new_net in doubtful], abc, work)
    changed += [point for point, old_net, new_net in doubtful if not proofs[(old_net, new_net)]]
    return sorted(changed), added, removed, len(points), len(doubtful)


# ---------------------------------------------------------------- patch
# Each net of a changed or new point's cone in the patched netlist is tied to
# a net of the layout that is proved equal, and its gate is copied where
# none is. The layout's nets are judged by their own cones, because repair
# renames nets (an inverter pair turned round swaps two names). Nets of the
# clock trees are left out.
class Patch:
    def __init__(self, new, layout, abc, work):
        self.new = new
        self.layout = layout
        self.abc = abc
        self.work = work
        self.by_value = {}
        for net in sorted(layout.driver):
            name, pin = layout.driver[net]
            if layout.leaf(net) is not None or name.startswith("clk"):
                continue
            self.by_value.setdefault(layout.values[net], []).append(net)
        self.equal = {}
        self.mapped = {}
        self.instances = []
        self.nets = []
        self.connections = []
        self.clock_pins = []
        self.ties = {}
        self.copied = []
        self.reused = 0

    # Nets of the layout that may equal each new net of the cones, proved in
    # one batch
    def find_equals(self, nets):
        pairs = []
        for net in self.new.cone_order(nets):
            if self.new.leaf(net) is not None:
                continue
            for candidate in self.by_value.get(self.new.values[net], [])[:CANDIDATES]:
                if self.layout.structure[candidate] == self.new.structure[net]:
                    self.equal[net] = candidate
                    break
                pairs.append((candidate, net))
        proofs = prove(self.layout, self.new, [pair for pair in pairs if pair[1] not in self.equal], self.abc, self.work)
        for (candidate, net), proved in proofs.items():
            if proved and net not in self.equal:
                self.equal[net] = candidate

    # The net of the layout that carries an input port: every port has a
    # buffer of its own there, and new loads go behind it.
    def port_net(self, port):
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1 and BUFFER.match(self.layout.master(loads[0][0])):
            return self.layout.pin_net(loads[0][0], "X")
        return port

    def output_net(self, name, pin):
        if name in self.layout.cells:
            net = self.layout.pin_net(name, pin)
            if net is None:
                raise SystemExit(f"eco_patch: {name}/{pin} drives nothing in the layout")
            return net
        net = self.new.pin_net(name, pin)
        if net not in self.mapped:
            self.mapped[net] = f"eco{net}" if net.startswith("_") else net
            self.nets.append(self.mapped[net])
            self.connections.append((name, pin, self.mapped[net]))
        return self.mapped[net]

    def tie(self, value):
        if value not in self.ties:
            name = f"eco_tie_{'high' if value else 'low'}"
            self.instances.append((name, "sg13g2_tiehi" if value else "sg13g2_tielo"))
            self.nets.append(f"{name}_net")
            self.connections.append((name, "L_HI" if value else "L_LO", f"{name}_net"))
            self.ties[value] = f"{name}_net"
        return self.ties[value]

    def layout_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        leaf = self.new.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                found = self.tie(leaf[1])
            elif leaf[0] == "port":
                found = self.port_net(net)
            else:
                found = self.output_net(leaf[1], leaf[2])
        elif BUFFER.match(self.new.master(self.new.driver[net][0])):
            found = self.layout_net(self.new.inputs(self.new.driver[net][0])["A"])
        elif net in self.equal:
            found = self.equal[net]
            self.reused += 1
        else:
            name, pin = self.new.driver[net]
            copy = f"eco{name}" if name.startswith("_") else f"eco_{name}"
            found = f"eco{net}" if net.startswith("_") else f"eco_{net}"
            self.mapped[net] = found
            self.instances.append((copy, self.new.master(name)))
            self.nets.append(found)
            self.connections.append((copy, pin, found))
            for pin_name, source in sorted(self.new.inputs(name).items()):
                self.connections.append((copy, pin_name, self.layout_net(source)))
            self.copied.append((copy, self.new.master(name)))
        self.mapped[net] = found
        return found

    # New registers and gates are created as the layout keeps them, flops as
    # their scan twins, which the scan stage stitches.
    def add_state(self, name):
        master = self.new.master(name)
        self.instances.append((name, SCAN_TWINS.get(master, master)))
        for pin in sorted(self.new.cells[name][1]):
            if self.new.library.is_output(master, pin):
                self.output_net(name, pin)

    # A clock pin that the clock port feeds is left to the clock stage, which
    # gives it a leaf of its own. One behind a new gate takes that gate's
    # output now.
    def connect_point(self, name, pin):
        net = self.new.pin_net(name, pin)
        leaf = self.new.leaf(net)
        while leaf is None and BUFFER.match(self.new.master(self.new.driver[net][0])):
            net = self.new.inputs(self.new.driver[net][0])["A"]
            leaf = self.new.leaf(net)
        if leaf is not None and leaf[0] == "port" and net in self.new.clock_ports:
            self.clock_pins.append((name, pin, net))
            return
        self.connections.append((name, pin, self.layout_net(self.new.pin_net(name, pin))))


def main():
    parser = argparse.ArgumentParser(description="Edits that give a layout's netlist the patched function.")
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells")
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty of a block or macro")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--abc", default="yosys-abc", help="ABC command")
    parser.add_argument("--edits", required=True, help="edit list for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    abc = args.abc.split()
    work = os.path.dirname(os.path.abspath(args.edits))

    library = Library(args.lib, args.block_lib)
    old = Netlist(args.old, library, "old")
    new = Netlist(args.new, library, "new")
    layout = Netlist(args.layout, library, "layout")
    new.clock_ports = set(args.clock)
    old.simulate(leaf_values(1))
    new.simulate(leaf_values(1))
    layout.simulate(leaf_values(1))

    changed, added, removed, compared, doubtful = compare(old, new, abc, work)
    if removed:
        raise SystemExit(f"eco_patch: the patch removes registers: {removed[:5]}")
    if any(name == "port" for name, pin in changed):
        raise SystemExit(f"eco_patch: output ports change: {[pin for name, pin in changed if name == 'port'][:5]}")

    patch = Patch(new, layout, abc, work)
    points = changed + [(name, pin) for name in added for pin in sorted(new.inputs(name))]
    patch.find_equals([new.pin_net(name, pin) for name, pin in points])
    for name in added:
        patch.add_state(name)
    for name, pin in points:
        patch.connect_point(name, pin)

    taken = [name for name, master in patch.instances if name in layout.cells]
    taken += [net for net in patch.nets if net in layout.driver or net in layout.loads]
    if taken:
        raise SystemExit(f"eco_patch: names already in the layout: {taken[:5]}")

    with open(args.edits, "w") as handle:
        for name, master in patch.instances:
            handle.write(f"inst\t{name}\t{master}\n")
        for net in patch.nets:
            handle.write(f"net\t{net}\n")
        for name, pin, net in patch.connections:
            handle.write(f"connect\t{name}\t{pin}\t{net}\n")
        for name, pin, net in patch.clock_pins:
            handle.write(f"clock\t{name}\t{pin}\t{net}\n")

    registers = sorted({name for name, pin in changed})
    with open(args.report, "w") as handle:
        handle.write(f"compare points             {compared}\n")
        handle.write(f"checked by ABC            {doubtful}\n")
        handle.write(f"registers and gates added  {len(added)}\n")
        handle.write(f"registers changed          {len(registers)}\n")
        handle.write(f"pins rewired               {len(changed)}\n")
        handle.write(f"layout nets reused         {patch.reused}\n")
        handle.write(f"gates copied               {len(patch.copied)}\n")
        handle.write(f"tie cells                  {len(patch.ties)}\n")
        for name in added:
            handle.write(f"added    {name} ({new.master(name)})\n")
        for name, pin in changed:
            handle.write(f"rewired  {name}/{pin}\n")
        for name, master in patch.copied:
            handle.write(f"copied   {name} ({master})\n")
    with open(args.report) as handle:
        print("".join(line for line in handle if not line.startswith(("added", "rewired", "copied"))), end="")


if __name__ == "__main__":
    main()
