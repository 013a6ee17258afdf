#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
BENCH = "tb/scan/tb_scan_shift.sv"

LEVELS = {
    "lsf_part": {"netlists": ["lsf_part"], "chains": 3, "defines": []},
    "lsf_top":  {"netlists": ["lsf_top", "lsf_part"], "chains": 16, "defines": ["+define+SCAN_TOP"]},
}

FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = re.compile(r"sg13g2_dllrq")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_IHPSG13_1P_")
ENABLE_PINS = ("A_MEN", "A_BIST_MEN", "A_BIST_EN")
TEST_MODE = ("test_mode", "inverted test_mode")


# ---------------------------------------------------------------- netlist reading
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]")


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SystemExit(f"netlist: expected {expected} and found {token}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take().lstrip("\\")
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def reference(self, module):
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = token.lstrip("\\")
        if token.startswith("\\") or self.peek() != "[":
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, module):
        if self.peek() != "{":
            return self.reference(module)
        self.take("{")
        bits = []
        while True:
            bits += self.expression(module)
            if self.take() == "}":
                return bits

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = Instance(cell, self.take().lstrip("\\"))
        self.take("(")
        while self.peek() == ".":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# Output pins of the kit's cells and macros, read from their models.
def kit_outputs():
    outputs = {}
    models = [os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    models += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.startswith("RM_IHPSG13_1P_")]
    for path in models:
        name = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                name = match.group(1)
                outputs.setdefault(name, set())
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if match and name:
                outputs[name] |= {pin.strip() for pin in match.group(1).split(",")}
    return outputs


# ---------------------------------------------------------------- design graph
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.cell_outputs = kit_outputs()
        self.drivers = {name: self.module_drivers(module) for name, module in modules.items()}
        self.clock_cache = {}

    def pin_bits(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if instance.cell in self.modules:
            ranges = self.modules[instance.cell].ranges
            if pin in ranges:
                high, low = ranges[pin]
                step = -1 if high >= low else 1
                return list(zip([f"{pin}[{bit}]" for bit in range(high, low + step, step)], bits))
        return [(pin, bits[0])] if bits else []

    def is_output(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].ports.get(pin) == "output"
        if instance.cell not in self.cell_outputs:
            raise SystemExit(f"netlist: no model of cell {instance.cell}")
        return pin in self.cell_outputs[instance.cell]

    def module_drivers(self, module):
        drivers = {}
        for instance in module.instances:
            for pin in instance.pins:
                if self.is_output(instance, pin):
                    for pin_bit, net in self.pin_bits(instance, pin):
                        drivers[net] = (instance, pin_bit)
        return drivers

    def port_bit_net(self, context, pin_bit):
        instance = context[-1][1]
        pin = pin_bit.split("[")[0]
        for name, net in self.pin_bits(instance, pin):
            if name == pin_bit:
                return net
        raise SystemExit(f"netlist: {instance.name} has no pin {pin_bit}")

    # Follows a net back through assigns and hierarchy to the cell or port
    # that drives it. A context is a tuple of (module, instance) frames.
    def driver(self, context, net):
        while True:
            module = self.modules[context[-1][0]]
            if net.startswith("1'b"):
                return ("constant", context, net)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            port = net.split("[")[0] if net not in module.ports else net
            if module.ports.get(port) == "input":
                if len(context) == 1:
                    return ("port", context, net)
                net = self.port_bit_net(context, net)
                context = context[:-1]
                continue
            found = self.drivers[module.name].get(net)
            if found is None:
                return ("undriven", context, net)
            instance, pin_bit = found
            if instance.cell in self.modules:
                context = context + ((instance.cell, instance),)
                net = pin_bit
                continue
            return ("cell", context, (instance, pin_bit))

    @staticmethod
    def path(context, instance):
        return "/".join([frame[1].name for frame in context[1:]] + [instance.name])

    # Clock port and polarity that reach a pin, through buffers,
    # inverters and clock gates.
    def clock_of(self, context, net):
        key = (tuple(id(frame[1]) for frame in context), net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        kind, where, found = self.driver(context, net)
        if kind == "port":
            result = (found, 0)
        elif kind != "cell":
            result = (None, 0)
        else:
            instance, pin = found
            if BUFFER.match(instance.cell):
                result = self.clock_of(where, instance.pins["A"][0])
            elif INVERTER.match(instance.cell):
                port, inverted = self.clock_of(where, instance.pins["A"][0])
                result = (port, inverted ^ 1)
            elif CLOCK_GATE.match(instance.cell):
                result = self.clock_of(where, instance.pins["CLK"][0])
            else:
                result = (None, 0)
        self.clock_cache[key] = result
        return result

    # First clock gate on the way from a clock pin back to its port
    def gate_of(self, context, net):
        while True:
            kind, where, found = self.driver(context, net)
            if kind != "cell":
                return None
            instance, pin = found
            if CLOCK_GATE.match(instance.cell):
                return self.path(where, instance)
            if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                return None
            context, net = where, instance.pins["A"][0]

    # Port that drives a pin through buffers and pairs of inverters, or what
    # stops the search. Repair buffers a net with inverter pairs as well.
    def buffered_root(self, context, net):
        inverted = 0
        while True:
            kind, where, found = self.driver(context, net)
            if kind == "port":
                return f"inverted {found}" if inverted else found
            if kind != "cell":
                return f"{kind} {found}"
            instance, pin = found
            if INVERTER.match(instance.cell):
                inverted ^= 1
            elif not BUFFER.match(instance.cell):
                return f"{instance.cell} {self.path(where, instance)}"
            context, net = where, instance.pins["A"][0]

    def all_cells(self, pattern, context=None):
        context = context or ((self.top, None),)
        for instance in self.modules[context[-1][0]].instances:
            if instance.cell in self.modules:
                yield from self.all_cells(pattern, context + ((instance.cell, instance),))
            elif pattern.match(instance.cell):
                yield context, instance

    def all_flops(self, context=None):
        context = context or ((self.top, None),)
        for instance in self.modules[context[-1][0]].instances:
            if instance.cell in self.modules:
                yield from self.all_flops(context + ((instance.cell, instance),))
            elif FLOP.match(instance.cell) or LOCKUP.match(instance.cell):
                yield self.path(context, instance)


# ---------------------------------------------------------------- chains
class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.problems = []
        self.gates = set()

    def clocks(self):
        return sorted({element[2] or "none" for element in self.elements})

    def falling(self):
        return sum(element[3] for element in self.elements)

    # Cycles from the marker's entry to its sight at scan_out, counted in
    # half periods: rising edges fall on even times and falling edges on odd
    # ones. Inputs change at a quarter period and outputs are sampled at seven
    # eighths, as the bench does. A lockup latch passes data while its gate
    # is open, a flop only at its next edge.
    def shift_cycles(self):
        time = 0.5
        for name, cell, clock, inverted in self.elements:
            if LOCKUP.match(cell):
                if math.floor(time) % 2 != (0 if inverted else 1):
                    time = math.floor(time) + 1
                continue
            edge = math.floor(time) + 1
            if edge % 2 != (1 if inverted else 0):
                edge += 1
            time = edge
        return max(0, math.ceil((time - 1.75) / 2))


def trace_chain(design, index):
    chain = Chain(index)
    context = ((design.top, None),)
    net = f"scan_out[{index}]"
    inverted = 0
    seen = set()
    while True:
        kind, context, found = design.driver(context, net)
        if kind == "port":
            if found != f"scan_in[{index}]":
                chain.problems.append(f"starts at {found}")
            break
        if kind != "cell":
            chain.problems.append(f"cut, {kind} net {found}")
            break
        instance, pin = found
        if BUFFER.match(instance.cell):
            net = instance.pins["A"][0]
            continue
        if INVERTER.match(instance.cell):
            inverted ^= 1
            net = instance.pins["A"][0]
            continue
        name = design.path(context, instance)
        if name in seen:
            chain.problems.append(f"loops at {name}")
            break
        seen.add(name)
        if SCAN_FLOP.match(instance.cell) and pin == "Q":
            clock, clock_inverted = design.clock_of(context, instance.pins["CLK"][0])
            chain.elements.append((name, instance.cell, clock, clock_inverted))
            chain.gates.add(design.gate_of(context, instance.pins["CLK"][0]))
            net = instance.pins["SCD"][0]
        elif LOCKUP.match(instance.cell) and pin == "Q":
            clock, clock_inverted = design.clock_of(context, instance.pins["GATE_N"][0])
            chain.elements.append((name, instance.cell, clock, clock_inverted))
            net = instance.pins["D"][0]
        else:
            chain.problems.append(f"passes {instance.cell} {name}/{pin}")
            break
    chain.elements.reverse()
    if inverted:
        chain.problems.append("inverts")
    if len(chain.clocks()) > 1:
        chain.problems.append("mixes clocks " + " ".join(chain.clocks()))
    return chain


# ---------------------------------------------------------------- broken copy
# Joins one flop's scan input to its predecessor's, so that the chain skips
# the predecessor and is one flop short of its count.
def break_chain(source, target, chain):
    position = len(chain.elements) // 2
    skipped = chain.elements[position - 1][0]
    victim = chain.elements[position][0]
    if "/" in victim or "/" in skipped:
        raise SystemExit("scan_shift: the broken chain must lie in one module")
    text = open(source).read()
    spans = {}
    for name in (skipped, victim):
        match = re.search(r"\n\s*\w+\s+" + re.escape("\\" + name if not re.fullmatch(r"[A-Za-z_]\w*", name) else name)
                          + r"\s*\(.*?\);", text, flags=re.S)
        if not match:
            raise SystemExit(f"scan_shift: {name} not found in {source}")
        spans[name] = match
    scd = re.search(r"\.SCD\((.*?)\)\s*[,)]", spans[skipped].group(0), flags=re.S).group(1)
    statement = spans[victim].group(0)
    changed = re.sub(r"\.SCD\((.*?)\)(\s*[,)])", lambda m: f".SCD({scd}){m.group(2)}", statement, count=1, flags=re.S)
    text = text[:spans[victim].start()] + changed + text[spans[victim].end():]
    open(target, "w").write(text)
    return skipped, victim


# ---------------------------------------------------------------- clock gates
# Every gate's test enable must come from the scan_en port through buffers
# alone. Returns the number of gates and those that fail, with their root.
def gate_test_enables(design):
    gates = 0
    wrong = []
    for context, instance in design.all_cells(CLOCK_GATE):
        gates += 1
        name = design.path(context, instance)
        if "SCE" not in instance.pins:
            wrong.append((name, "no test enable"))
            continue
        root = design.buffered_root(context, instance.pins["SCE"][0])
        if root != "scan_en":
            wrong.append((name, root))
    return gates, wrong


def gate_statements(text):
    return re.finditer(r"\n\s*sg13g2_s?lgcp_\w+\s+(\S+)\s*\(.*?\);", text, flags=re.S)


# A copy with every gate's functional enable tied low, so that only the test
# enable can open a gated group.
def close_gates(source, target):
    text = open(source).read()
    pieces = []
    end = 0
    for match in gate_statements(text):
        statement = re.sub(r"\.GATE\((.*?)\)(\s*[,)])", lambda m: f".GATE(1'b0){m.group(2)}", match.group(0),
                           count=1, flags=re.S)
        pieces += [text[end:match.start()], statement]
        end = match.end()
    open(target, "w").write("".join(pieces) + text[end:])


# A copy in which one gate's test enable is tied low. The gate is the one
# named, or else the first, by name, whose flops lie on a chain.
def break_gate(source, target, chains, name=None):
    gated = sorted({gate for chain in chains for gate in chain.gates if gate and "/" not in gate})
    if not gated:
        raise SystemExit("scan_shift: no gate of the level's own module clocks a chain")
    if name and name not in gated:
        raise SystemExit(f"scan_shift: gate {name} clocks no chain in {source}")
    victim = name or gated[0]
    text = open(source).read()
    for match in gate_statements(text):
        if match.group(1).lstrip("\\") == victim:
            statement = re.sub(r"\.SCE\((.*?)\)(\s*[,)])", lambda m: f".SCE(1'b0){m.group(2)}", match.group(0),
                               count=1, flags=re.S)
            open(target, "w").write(text[:match.start()] + statement + text[match.end():])
            return victim
    raise SystemExit(f"scan_shift: gate {victim} not found in {source}")


# ---------------------------------------------------------------- enable trees
# Sinks, buffers, depth and largest fanout of the tree that a port drives in
# the level's own module.
def port_tree(design, port):
    module = design.modules[design.top]
    loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if not design.is_output(instance, pin):
                for bit in bits:
                    loads.setdefault(bit, []).append(instance)
    sinks = buffers = depth = largest = 0
    queue = [(port, 0)]
    while queue:
        net, level = queue.pop()
        depth = max(depth, level)
        largest = max(largest, len(loads.get(net, [])))
        for instance in loads.get(net, []):
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                buffers += 1
                output = "X" if "X" in instance.pins else "Y"
                queue.append((instance.pins[output][0], level + 1))
            else:
                sinks += 1
    return sinks, buffers, depth, largest


def fanout_limit():
    library = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    match = re.search(r"default_max_fanout\s*:\s*([\d.]+)", open(library).read())
    return float(match.group(1))


# ---------------------------------------------------------------- macro enables
# Every enable of every macro, with the test_mode gate that drives it: the
# first cell behind buffers and inverters, one of whose inputs comes from
# test_mode through buffers and inverters. Without such a gate the cell or
# net that drives the pin is named instead.
class Enable:
    def __init__(self, name, reference, gate, gate_pin, tie, driver):
        self.name = name
        self.reference = reference
        self.gate = gate
        self.gate_pin = gate_pin
        self.tie = tie
        self.driver = driver


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def enable_gate(design, context, net):
    while True:
        kind, where, found = design.driver(context, net)
        if kind != "cell":
            return None, None, None, f"{kind} {found}"
        instance, pin = found
        if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
            break
        context, net = where, instance.pins["A"][0]
    name = design.path(where, instance)
    if FLOP.match(instance.cell):
        return None, None, None, f"register {name}"
    for pin, bits in instance.pins.items():
        if bits and not design.is_output(instance, pin):
            root = design.buffered_root(where, bits[0])
            if root in TEST_MODE:
                # In function test_mode is low, which the tie restores.
                return name, pin, "1'b0" if root == "test_mode" else "1'b1", f"{instance.cell} {name}"
    return None, None, None, f"{instance.cell} {name}"


def macro_enables(design):
    enables = []
    for context, instance in design.all_cells(MACRO):
        path = design.path(context, instance)
        scope = ".".join(escaped(frame[1].name) for frame in context[1:])
        for pin in ENABLE_PINS:
            bits = instance.pins.get(pin, [])
            if bits:
                gate, gate_pin, tie, driver = enable_gate(design, context, bits[0])
            else:
                gate, gate_pin, tie, driver = None, None, None, "no connection"
            reference = ".".join(["tb_scan_shift.dut"] + ([scope] if scope else []) + [escaped(instance.name)]) + f".{pin}"
            enables.append(Enable(f"{path}/{pin}", reference, gate, gate_pin, tie, driver))
    return enables


# Probe module of the bench. After the bench has released the resets, it
# counts each enable's rises, and the falling clk edges at which it is high
# or unknown. An enable passes only with all three at 0.
def write_probes(enables, path):
    lines = ["module tb_scan_enables (input logic clk, input logic watching);",
             "",
             f"  localparam int PINS = {max(1, len(enables))};",
             "",
             "  wire [PINS-1:0] pins;",
             "  int             rises [PINS];",
             "  int             high [PINS];",
             "  int             unknown [PINS];",
             ""]
    lines += [f"  assign pins[{index}] = {enable.reference};" for index, enable in enumerate(enables)]
    if not enables:
        lines.append("  assign pins[0] = 1'b0;")
    lines += ["",
              "  initial begin",
              "    for (int pin = 0; pin < PINS; pin++) begin",
              "      rises[pin]   = 0;",
              "      high[pin]    = 0;",
              "      unknown[pin] = 0;",
              "    end",
              "  end",
              "",
              "  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin",
              "    always @(pins[pin]) if (watching && pins[pin] === 1'b1) rises[pin]++;",
              "    always @(negedge clk) begin",
              "      if (watching && pins[pin] === 1'b1) high[pin]++;",
              "      if (watching && pins[pin] !== 1'b0 && pins[pin] !== 1'b1) unknown[pin]++;",
              "    end",
              "  end",
              "",
              "  task automatic report();",
              f"    for (int pin = 0; pin < {len(enables)}; pin++) begin",
              "      $display(\"enable %0d rises %0d high %0d unknown %0d\", pin, rises[pin], high[pin], unknown[pin]);",
              "    end",
              "  endtask",
              "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# A copy in which one gate's test_mode input is tied to its functional
# value, so that the register behind it drives the macro as if no gate were
# there. The gate is the one that drives A_MEN of the named macro, or else
# of the first macro by name in the level's own module.
def break_enable(source, target, enables, macro=None):
    candidates = [enable for enable in enables if enable.name.endswith("/A_MEN") and "/" not in enable.name[:-6]]
    if macro:
        candidates = [enable for enable in candidates if enable.name == f"{macro}/A_MEN"]
    if not candidates:
        raise SystemExit(f"scan_shift: no macro {macro or ''} of the level's own module in {source}")
    victim = sorted(candidates, key=lambda enable: enable.name)[0]
    if victim.gate is None:
        raise SystemExit(f"scan_shift: {victim.name} has no test_mode gate to remove, it is driven by {victim.driver}")
    if "/" in victim.gate:
        raise SystemExit(f"scan_shift: the gate of {victim.name} lies below the level's own module")
    text = open(source).read()
    identifier = victim.gate if re.fullmatch(r"[A-Za-z_]\w*", victim.gate) else "\\" + victim.gate
    match = re.search(r"\n\s*\w+\s+" + re.escape(identifier) + r"\s*\(.*?\);", text, flags=re.S)
    if not match:
        raise SystemExit(f"scan_shift: {victim.gate} not found in {source}")
    statement = re.sub(r"\." + victim.gate_pin + r"\((.*?)\)(\s*[,)])", lambda m: f".{victim.gate_pin}({victim.tie}){m.group(2)}",
                       match.group(0), count=1, flags=re.S)
    open(target, "w").write(text[:match.start()] + statement + text[match.end():])
    return victim


# ---------------------------------------------------------------- run
# One simulation of the bench on the given netlists. Returns the length and
# wrong bits seen on each chain and whether the bench passed.
def simulate(level, sources, probes, chains, work, name, simulator):
    setting = LEVELS[level]
    filelist = os.path.join(work, f"{name}.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(setting["defines"] + [os.path.abspath(path) for path in sources]
                               + [probes, os.path.join(ROOT, BENCH)]) + "\n")
    plusargs = [f"+length{chain.index}={chain.shift_cycles()}" for chain in chains]
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run([simulator, filelist, "tb_scan_shift"] + plusargs, cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as problem:
            handle.write(f"{simulator}: {problem}\n")
            status = 1
    output = open(log, errors="replace").read()
    measured = {int(m.group(1)): (int(m.group(2)), int(m.group(4)))
                for m in re.finditer(r"^chain (\d+) length (\d+) expected (\d+) wrong bits (\d+)", output, re.M)}
    enables = {int(m.group(1)): tuple(int(m.group(index)) for index in (2, 3, 4))
               for m in re.finditer(r"^enable (\d+) rises (\d+) high (\d+) unknown (\d+)", output, re.M)}
    simulated = status == 0 and "SCAN SHIFT PASS" in output
    if not simulated:
        print(f"{level}: simulation {name} did not pass, see {log}")
    return measured, enables, simulated


# Returns whether the level passed and, for a broken copy, whether exactly
# the broken chain, gate or enable was caught.
def run_level(level, folders, work, simulator, args):
    setting = LEVELS[level]
    paths = [os.path.join(folders[name], "6_final.v") for name in setting["netlists"]]
    for path in paths:
        if not os.path.exists(path):
            print(f"{level}: missing netlist {path}")
            return False, False
    design = Design(read_netlists(paths), level)
    chains = [trace_chain(design, index) for index in range(setting["chains"])]

    # Netlist checks
    good = True
    flops = set(design.all_flops())
    chained = {element[0] for chain in chains for element in chain.elements}
    print(f"{level}: {len(chained)} of {len(flops)} flops on {len(chains)} chains")
    if flops - chained:
        good = False
        print(f"{level}: {len(flops - chained)} flops on no chain, first {sorted(flops - chained)[:5]}")
    limit = fanout_limit()
    for port in ("scan_en", "test_mode"):
        sinks, buffers, depth, largest = port_tree(design, port)
        within = largest <= limit
        good &= within
        print(f"{level}: {port} drives {sinks} sinks through {buffers} buffers, depth {depth}, "
              f"largest fanout {largest} (limit {limit:g}) {'pass' if within else 'FAIL'}")

    # Broken copies of the level's own netlist
    os.makedirs(work, exist_ok=True)
    sources = list(paths)
    victim_chain = None
    victim_gate = None
    victim_enable = None
    chain_index = args.chain
    if args.broken:
        if not 0 <= chain_index < len(chains):
            raise SystemExit(f"scan_shift: {level} has no chain {chain_index}")
        victim_chain = chains[chain_index]
        target = os.path.join(work, f"broken_{setting['netlists'][0]}.v")
        skipped, victim = break_chain(paths[0], target, victim_chain)
        sources[0] = target
        print(f"{level}: broken copy, {victim} on chain {chain_index} takes its scan input from ahead of {skipped}")
    if args.broken_gate:
        target = os.path.join(work, f"broken_gate_{setting['netlists'][0]}.v")
        victim_gate = break_gate(paths[0], target, chains, args.gate)
        sources[0] = target
        print(f"{level}: broken copy, gate {victim_gate} has its test enable tied low")
    if args.broken_enable:
        target = os.path.join(work, f"broken_enable_{setting['netlists'][0]}.v")
        victim_enable = break_enable(paths[0], target, macro_enables(design), args.macro)
        sources[0] = target
        print(f"{level}: broken copy, the test_mode gate {victim_enable.gate} of {victim_enable.name} has "
              f"{victim_enable.gate_pin} tied to {victim_enable.tie}")
    simulated_design = Design(read_netlists(sources), level) if sources != paths else design

    # Test enables of the clock gates, read from what is simulated
    gates, wrong = gate_test_enables(simulated_design)
    good &= not wrong
    print(f"{level}: {gates} clock gates, {gates - len(wrong)} with their test enable from scan_en "
          f"{'pass' if not wrong else 'FAIL'}")
    for name, root in wrong:
        print(f"{level}: gate {name} takes its test enable from {root}")

    # Simulation with the gates' own enables, then with every enable tied low
    closed_sources = []
    for source, netlist in zip(sources, setting["netlists"]):
        target = os.path.join(work, f"closed_{netlist}.v")
        close_gates(source, target)
        closed_sources.append(target)
    suffix = "_broken" if args.broken else "_broken_gate" if args.broken_gate else \
        "_broken_enable" if args.broken_enable else ""
    enables = macro_enables(simulated_design)
    probes = os.path.join(work, f"probes_{level}{suffix}.sv")
    write_probes(enables, probes)
    measured, risen, simulated = simulate(level, sources, probes, chains, work, f"{level}{suffix}", simulator)
    closed, closed_risen, closed_simulated = simulate(level, closed_sources, probes, chains, work,
                                                      f"{level}_closed{suffix}", simulator)
    good &= simulated and closed_simulated

    # Results
    passed = {}
    passed_closed = {}
    for chain in chains:
        result = measured.get(chain.index)
        result_closed = closed.get(chain.index)
        first = chain.elements[0][0] if chain.elements else "-"
        last = chain.elements[-1][0] if chain.elements else "-"
        passed[chain.index] = (not chain.problems and result is not None
                               and result[0] == chain.shift_cycles() and result[1] == 0)
        passed_closed[chain.index] = (result_closed is not None and result_closed[0] == chain.shift_cycles()
                                      and result_closed[1] == 0)
        good &= passed[chain.index] and passed_closed[chain.index]
        seen = f"{result[0]:5d} cycles, {result[1]} wrong bits" if result else "no result"
        seen_closed = f"{result_closed[0]:5d} cycles, {result_closed[1]} wrong bits" if result_closed else "no result"
        notes = "; ".join(chain.problems)
        gated = len(chain.gates - {None})
        print(f"{level} chain {chain.index:2d}  {'/'.join(chain.clocks()):4s} {len(chain.elements):5d} flops "
              f"({chain.falling()} falling, {gated} gates)  expect {chain.shift_cycles():5d}  shifted {seen}  "
              f"gates closed {seen_closed}  {'pass' if passed[chain.index] and passed_closed[chain.index] else 'FAIL'}"
              f"  {first} .. {last}{'  ' + notes if notes else ''}")

    # Macro enables in shift, in both runs
    gated = sum(enable.gate is not None for enable in enables)
    print(f"{level}: {len(enables)} macro enables, {gated} behind a test_mode gate")
    enable_passed = {}
    for index, enable in enumerate(enables):
        seen = [result.get(index) for result in (risen, closed_risen)]
        enable_passed[index] = all(result is not None and result == (0, 0, 0) for result in seen)
        good &= enable_passed[index]
        shown = ["no result" if result is None else "rises {}, high {}, unknown {}".format(*result) for result in seen]
        driver = f"gate {enable.driver}" if enable.gate else f"no test_mode gate, {enable.driver}"
        print(f"{level} enable {enable.name}  {shown[0]}  gates closed {shown[1]}  "
              f"{'pass' if enable_passed[index] else 'FAIL'}  {driver}")
    if not enables:
        good = False
        print(f"{level}: no macro found")

    if args.broken:
        caught = (len(measured) == len(chains)
                  and measured[chain_index][0] == victim_chain.shift_cycles() - 1
                  and not passed[chain_index] and all(passed[index] for index in passed if index != chain_index))
        return good, caught
    if args.broken_gate:
        through = {chain.index for chain in chains if victim_gate in chain.gates}
        others_pass = all(passed_closed[index] for index in passed_closed if index not in through)
        caught = ([name for name, root in wrong] == [victim_gate] and len(closed) == len(chains)
                  and all(not passed_closed[index] for index in through) and others_pass)
        open_missed = all(passed[index] for index in through)
        print(f"{level}: gate {victim_gate} clocks flops on chains {sorted(through)}; with the gates' own enables "
              f"those chains {'still shift, so that run alone misses the fault' if open_missed else 'fail too'}")
        return good, caught
    if args.broken_enable:
        behind = {index for index, enable in enumerate(enables) if enable.driver.endswith(" " + victim_enable.gate)}
        chains_pass = all(passed[index] and passed_closed[index] for index in passed)
        caught = (bool(behind) and chains_pass and all(not enable_passed[index] for index in behind)
                  and all(enable_passed[index] for index in enable_passed if index not in behind))
        print(f"{level}: gate {victim_enable.gate} drives {', '.join(enables[index].name for index in sorted(behind))}")
        return good, caught
    return good, False


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the final netlists.")
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"), help="folder of the final netlists")
    parser.add_argument("--top-build", help="folder of the top's final netlist, BUILD/lsf_top unless given")
    parser.add_argument("--out", help="folder of the run's files, BUILD/scan_shift unless given")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="simulate a copy in which one chain skips a flop, and exit 0 only if that chain "
                             "alone fails")
    parser.add_argument("--break-gate", dest="broken_gate", action="store_true",
                        help="simulate a copy in which one clock gate's test enable is tied low, and exit 0 only "
                             "if that gate alone and the chains that it clocks fail")
    parser.add_argument("--break-enable", dest="broken_enable", action="store_true",
                        help="simulate a copy in which the test_mode gate on one macro's A_MEN is tied open, and "
                             "exit 0 only if the enables behind that gate alone fail")
    parser.add_argument("--chain", type=int, default=1, help="chain that --break shortens, 1 unless given")
    parser.add_argument("--gate", help="gate that --break-gate breaks, the first by name unless given")
    parser.add_argument("--macro", help="macro whose A_MEN gate --break-enable opens, the first by name unless given")
    args = parser.parse_args()
    if args.broken + args.broken_gate + args.broken_enable > 1:
        parser.error("--break, --break-gate and --break-enable are separate runs")

    simulator = os.environ.get("NETLIST_SIM_RUN") or os.environ.get("SIM_RUN")
    if not simulator:
        print("scan_shift: neither NETLIST_SIM_RUN nor SIM_RUN names a simulator hook")
        print("SCAN SHIFT FAIL")
        return 1
    build = os.path.join(ROOT, args.build) if not os.path.isabs(args.build) else args.build
    folders = {name: os.path.join(build, name) for name in ("lsf_part", "lsf_top")}
    if args.top_build:
        folders["lsf_top"] = os.path.join(ROOT, args.top_build)
    work = os.path.abspath(args.out) if args.out else os.path.join(build, "scan_shift")
    results = [run_level(level, folders, work, simulator, args) for level in args.levels]
    passed = all(good for good, caught in results)
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    if not (args.broken or args.broken_gate or args.broken_enable):
        return 0 if passed else 1

    # A broken copy must fail on what was broken and nowhere else.
    caught = all(caught for good, caught in results)
    what = "CHAIN" if args.broken else "GATE" if args.broken_gate else "ENABLE"
    print(f"BROKEN {what} CAUGHT" if caught else f"BROKEN {what} MISSED")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
