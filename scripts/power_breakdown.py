#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : power by cell kind and unit
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict, deque

FREQUENCY = 128e6
VOLTAGE = 1.2


class InputError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: power not a number {line.strip()!r}")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    clock_nets = []
    nets = []
    idle = {}
    toggles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind = fields[0]
                if kind == "clocknet":
                    loads = []
                    for item in fields[4].split():
                        name, pin, master, capacitance = item.rsplit("/", 3)
                        loads.append((name, pin, master, float(capacitance)))
                    clock_nets.append((fields[1], fields[2], float(fields[3]), loads))
                elif kind == "net":
                    nets.append((fields[1], fields[2], fields[3].split()))
                elif kind == "idle":
                    idle[fields[1]] = tuple(float(value) for value in fields[2:6])
                elif kind == "toggles":
                    toggles[fields[1]] = float(fields[2])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
    for label, found in (("clocknet", clock_nets), ("net", nets), ("idle", idle), ("toggles", toggles)):
        if not found:
            raise InputError(f"{path}: no {label} lines")
    return clock_nets, nets, idle, toggles


# ---------------------------------------------------------------- classes
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|sdl)")
MACRO = re.compile(r"^(RM_IHPSG13|lsf_part$)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def unit_of_name(name):
    head = name.split(".", 1)[0]
    if head != name and head.startswith("u_"):
        return head
    return None


def buffer_kind(name, master):
    if re.match(r"hold\d+$", name) or master.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"(load_slew|rebuffer|fanout|max_cap|max_length|wire|split)\d+$", name):
        return "repair buffers"
    return None


# ---------------------------------------------------------------- units
def assign_units(instances, nets, registers):
    # Combinational cells go to the unit whose register inputs they feed,
    # the nearest one where several do.
    driver_of = {}
    inputs_of = defaultdict(list)
    for net, driver, loads in nets:
        driver_of[net] = driver.split("/")[0] if driver and driver != "port" else None
        for load in loads:
            if load != "port":
                inputs_of[load.rsplit("/", 1)[0]].append(net)
    unit = {}
    frontier = deque()
    for name in sorted(registers):
        unit[name] = registers[name]
        frontier.append(name)
    for net, driver, loads in nets:
        if "port" in loads and driver and driver != "port":
            source = driver.split("/")[0]
            if source not in unit:
                unit[source] = "output ports"
                frontier.append(source)
    while frontier:
        name = frontier.popleft()
        for net in inputs_of.get(name, ()):
            source = driver_of.get(net)
            if source is None or source in unit or source not in instances:
                continue
            unit[source] = unit[name]
            frontier.append(source)
    return unit


# ---------------------------------------------------------------- breakdown
def milliwatts(value):
    return value * 1e3


class Breakdown:
    def __init__(self, level, instances, clock_nets, nets, idle, toggles):
        self.level = level
        self.instances = instances
        self.clock_nets = clock_nets
        self.idle = idle
        self.toggles = toggles
        self.total = sum(entry[4] for entry in instances.values())

        self.tree_buffers = {}
        self.gates = set()
        self.sinks = {}
        for net, driver, wire, loads in clock_nets:
            if driver == "port":
                continue
            if driver not in instances:
                raise InputError(f"clock net {net}: driver {driver} not in instances.tsv")
            master = instances[driver][0]
            if "slgcp" in master:
                self.gates.add(driver)
            else:
                self.tree_buffers[driver] = (net, wire, loads)
            for name, pin, load_master, capacitance in loads:
                if not (BUFFER.match(load_master) or load_master.startswith("sg13g2_inv")
                        or load_master.startswith("sg13g2_antenna")):
                    self.sinks[name] = load_master

        self.registers = {}
        for name, (master, *_rest) in instances.items():
            if is_sequential(master) or MACRO.match(master):
                self.registers[name] = unit_of_name(name) or f"{level} own"
        self.flops = {name for name, entry in instances.items() if is_sequential(entry[0])}
        missing = [name for name in self.flops if name not in idle]
        if missing:
            raise InputError(f"{len(missing)} registers without clock-only power, first {missing[0]}")
        self.unit = assign_units(instances, nets, self.registers)

    # ------------------------------------------------------------ kinds
    def kind(self, name):
        master = self.instances[name][0]
        if name in self.tree_buffers:
            return "clock tree buffers"
        if name in self.gates:
            return "clock gates"
        if MACRO.match(master):
            return "SRAM macros" if master.startswith("RM_") else "partitions"
        if is_sequential(master):
            return "flops"
        if PHYSICAL.match(master):
            return "tie, antenna and filler cells"
        if BUFFER.match(master):
            return buffer_kind(name, master) or "combinational logic"
        return "combinational logic"

    def unit_name(self, name):
        return unit_of_name(name) or self.unit.get(name) or "unreached"

    def flop_split(self, name):
        master, internal, switching, leakage, total = self.instances[name]
        clock = self.idle[name][0]
        return clock, internal - clock + switching, leakage

    def leaf_share(self):
        # Power of each tree buffer that drives sinks, shared among those
        # sinks by their pin capacitance.
        share = defaultdict(float)
        for driver, (net, wire, loads) in self.tree_buffers.items():
            sinks = [(name, capacitance) for name, pin, master, capacitance in loads if name in self.sinks]
            if not sinks:
                continue
            power = self.instances[driver][4]
            pins = sum(capacitance for _name, capacitance in sinks)
            for name, capacitance in sinks:
                share[name] += power * capacitance / pins
        return share

    # ------------------------------------------------------------ tables
    def kinds_table(self):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (master, internal, switching, leakage, total) in self.instances.items():
            kind = self.kind(name)
            if kind == "flops":
                clock, data, leak = self.flop_split(name)
                for label, value in (("flop clock pins", clock), ("flop data", data)):
                    row = rows[label]
                    row[0] += 1
                    row[4] += value
                    if label == "flop clock pins":
                        row[1] += value
                    else:
                        row[1] += internal - clock
                        row[2] += switching
                rows["flop data"][3] += leakage
                rows["flop data"][4] += leakage
                continue
            row = rows[kind]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += total
        return rows

    def tree_split(self):
        # Switching of tree nets by what is charged: sink pins stay, buffer
        # inputs and wire change with the tree.
        energy = VOLTAGE * VOLTAGE * FREQUENCY
        sink_pins = buffer_pins = wire_total = internal = switching = 0.0
        leaf_count = 0
        leaf_internal = 0.0
        for driver, (net, wire, loads) in self.tree_buffers.items():
            master, buffer_internal, buffer_switching, _leakage, _total = self.instances[driver]
            internal += buffer_internal
            switching += buffer_switching
            wire_total += wire
            has_sink = False
            for name, pin, load_master, capacitance in loads:
                if name in self.sinks:
                    sink_pins += capacitance
                    has_sink = True
                else:
                    buffer_pins += capacitance
            if has_sink:
                leaf_count += 1
                leaf_internal += buffer_internal
        return {
            "buffers": len(self.tree_buffers), "leaves": leaf_count,
            "internal": internal, "switching": switching, "leaf_internal": leaf_internal,
            "sink_pf": sink_pins, "buffer_pf": buffer_pins, "wire_pf": wire_total,
            "full_rate_w": (sink_pins + buffer_pins + wire_total) * 1e-12 * energy,
        }


# ---------------------------------------------------------------- printing
def table(title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[c]).ljust(widths[c]) for c in range(len(header))), rule]
    for row in rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def mw(value, digits=3):
    return f"{milliwatts(value) + 0.0:.{digits}f}".replace("-0.000", "0.000")


def report(breakdown, options):
    out = []
    level = breakdown.level
    out.append(f"{level}\n{'=' * len(level)}\n")
    out.append(f"Instances from {options.instances}, {len(breakdown.instances)} rows, "
               f"total {mw(breakdown.total, 2)} mW at the typical corner.\n")

    kinds = breakdown.kinds_table()
    order = ["clock tree buffers", "clock gates", "flop clock pins", "flop data", "combinational logic",
             "repair buffers", "hold buffers", "port buffers", "SRAM macros", "partitions",
             "tie, antenna and filler cells"]
    rows = []
    for kind in order:
        if kind not in kinds:
            continue
        count, internal, switching, leakage, total = kinds[kind]
        rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100 * total / breakdown.total:.1f}"])
    rows.append(["total", sum(kinds[k][0] for k in kinds if k != "flop data"),
                 mw(sum(v[1] for v in kinds.values())), mw(sum(v[2] for v in kinds.values())),
                 mw(sum(v[3] for v in kinds.values())), mw(sum(v[4] for v in kinds.values())), "100.0"])
    out.append(table("Power by cell kind (mW):",
                     ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "%"], rows,
                     "Flop clock pins is each register's internal power with every pin off the clock "
                     "network held still. Flop data is the rest of its power, so each register "
                     "is counted in both rows."))

    tree = breakdown.tree_split()
    energy = VOLTAGE * VOLTAGE * FREQUENCY
    rows = [
        ["tree buffers", tree["buffers"], f"{tree['leaves']} drive sinks"],
        ["sinks", len(breakdown.sinks), f"{len(breakdown.gates)} of them clock gates"],
        ["buffer internal (mW)", mw(tree["internal"]), f"{mw(tree['leaf_internal'])} in leaf buffers"],
        ["net switching (mW)", mw(tree["switching"]), f"{mw(tree['full_rate_w'])} if every net ran at the clock rate"],
        ["sink pin capacitance (pF)", f"{tree['sink_pf']:.2f}", mw(tree["sink_pf"] * 1e-12 * energy) + " mW at the clock rate"],
        ["buffer input capacitance (pF)", f"{tree['buffer_pf']:.2f}", mw(tree["buffer_pf"] * 1e-12 * energy) + " mW at the clock rate"],
        ["wire capacitance (pF)", f"{tree['wire_pf']:.2f}", mw(tree["wire_pf"] * 1e-12 * energy) + " mW at the clock rate"],
    ]
    out.append(table("Clock tree (buffers and the nets that they drive):", ["Item", "Value", "Note"], rows))

    share = breakdown.leaf_share()
    units = defaultdict(lambda: defaultdict(float))
    for name, (master, internal, switching, leakage, total) in breakdown.instances.items():
        kind = breakdown.kind(name)
        if kind in ("clock tree buffers",):
            continue
        unit = breakdown.unit_name(name)
        row = units[unit]
        if kind == "flops":
            clock, data, leak = breakdown.flop_split(name)
            row["flops"] += 1
            row["clock"] += clock
            row["data"] += data + leak
            row["leaf"] += share.get(name, 0.0)
            if breakdown.toggles.get(name, 1) == 0:
                row["still"] += 1
                row["still_w"] += clock + share.get(name, 0.0)
        elif kind == "clock gates":
            row["gates"] += total
            row["leaf"] += share.get(name, 0.0)
        elif kind in ("SRAM macros", "partitions"):
            row["macros"] += total
        else:
            row["logic"] += total
    rows = []
    for unit in sorted(units, key=lambda u: -sum(units[u][k] for k in ("clock", "data", "leaf", "gates", "macros", "logic"))):
        row = units[unit]
        own = sum(row[k] for k in ("clock", "data", "gates", "macros", "logic"))
        rows.append([unit, int(row["flops"]), mw(row["clock"]), mw(row["data"]), mw(row["gates"]),
                     mw(row["logic"]), mw(row["macros"]), mw(own), mw(row["leaf"]), mw(own + row["leaf"]),
                     int(row["still"]), mw(row["still_w"])])
    out.append(table("Power by unit (mW):",
                     ["Unit", "Flops", "Clock pins", "Flop data", "Gates", "Logic", "SRAM", "Own",
                      "Leaf share", "With leaves", "Still flops", "Still (mW)"], rows,
                     "Logic holds combinational cells and data buffers. Leaf share is the power of the "
                     "tree buffers that drive the unit's sinks, shared by pin capacitance. Still flops "
                     "never change their output at the workload, and Still (mW) is their clock pins "
                     "with their leaf share."))

    out.append(plan(breakdown, options, units, share, tree))
    return "\n".join(out)


# ---------------------------------------------------------------- planned changes
def tree_size(sinks, fanout):
    buffers = 0
    level = sinks
    while level > 1:
        level = math.ceil(level / fanout)
        buffers += level
    return max(buffers, 1 if sinks else 0)


def domains(breakdown):
    # Each tree buffer belongs to the clock gate above it, or to the free-running clock.
    net_of = {driver: (net, loads) for net, driver, wire, loads in breakdown.clock_nets}
    roots = [loads for net, driver, wire, loads in breakdown.clock_nets if driver == "port"]
    if not roots:
        raise InputError("no clock net driven by a port")
    domain = {}
    pending = deque(("free", name) for loads in roots for name, _p, _m, _c in loads)
    while pending:
        owner, name = pending.popleft()
        if name in domain or name not in net_of:
            continue
        domain[name] = owner
        child = name if name in breakdown.gates else owner
        for load, _p, _m, _c in net_of[name][1]:
            pending.append((child, load))
    return domain


def plan(breakdown, options, units, share, tree):
    energy = VOLTAGE * VOLTAGE * FREQUENCY
    keep = re.compile(options.keep) if options.keep else None
    gated = set()
    kept = 0
    for name in breakdown.flops:
        if breakdown.unit_name(name) in options.gate:
            if keep and keep.search(name):
                kept += 1
            else:
                gated.add(name)

    # New gates, priced as the existing ones
    gate_clock = [breakdown.idle[name][0] for name in breakdown.gates]
    gate_each = sum(gate_clock) / len(gate_clock) if gate_clock else 0.0
    gate_pins = [c for net, d, w, loads in breakdown.clock_nets for n, p, m, c in loads if n in breakdown.gates]
    gate_pin_pf = sum(gate_pins) / len(gate_pins) if gate_pins else options.gate_pin_pf
    groups = defaultdict(int)
    for name in gated:
        groups[re.sub(r"\[\d+\]|\$.*", "", name)] += 1
    new_gates = sum(math.ceil(count / options.flops_per_gate) for count in groups.values())
    closed = 1.0 - options.open_fraction
    clock_pins = closed * sum(breakdown.idle[name][0] for name in gated)
    leaves = closed * sum(share.get(name, 0.0) for name in gated)
    # A new gate's clock pin is a sink of the rebuilt tree and is priced there.
    gate_cost = new_gates * gate_each
    gating = clock_pins + leaves - gate_cost

    # Tree by domain, each net's switching split by the capacitance that it charges
    owner = domains(breakdown)
    stats = defaultdict(lambda: defaultdict(float))
    for driver, (net, wire, loads) in breakdown.tree_buffers.items():
        master, internal, switching, _leakage, _total = breakdown.instances[driver]
        row = stats[owner.get(driver, "free")]
        sink_pf = sum(c for n, p, m, c in loads if n in breakdown.sinks)
        gated_pf = sum(c for n, p, m, c in loads if n in gated)
        buffer_pf = sum(c for n, p, m, c in loads if n in breakdown.tree_buffers)
        other_pf = sum(c for n, p, m, c in loads) - sink_pf - buffer_pf
        total_pf = sink_pf + buffer_pf + other_pf + wire
        rate = switching / (total_pf * 1e-12 * energy) if total_pf else 0.0
        row["buffers"] += 1
        row["leaves" if sink_pf else "trunk"] += 1
        row["leaf_internal" if sink_pf else "trunk_internal"] += internal
        row["sinks"] += sum(1 for n, p, m, c in loads if n in breakdown.sinks)
        row["gated"] += sum(1 for n, p, m, c in loads if n in gated)
        row["internal"] += internal
        row["sink"] += rate * sink_pf * 1e-12 * energy
        row["gated_sink"] += closed * rate * gated_pf * 1e-12 * energy
        row["input"] += rate * buffer_pf * 1e-12 * energy
        wire_power = rate * (wire + other_pf) * 1e-12 * energy
        if sink_pf:
            row["leaf_wire"] += wire_power
            row["gated_wire"] += closed * wire_power * gated_pf / sink_pf
        else:
            row["trunk_wire"] += wire_power

    now = after = 0.0
    for name, row in stats.items():
        parts = ("internal", "sink", "input", "leaf_wire", "trunk_wire")
        now += sum(row[part] for part in parts)
        sinks = row["sinks"] - row["gated"]
        sink_power = row["sink"] - row["gated_sink"]
        if name == "free":
            sinks += new_gates
            sink_power += new_gates * gate_pin_pf * 1e-12 * energy
        # Wire is kept whole: the leaf nets still reach every sink and the trunk
        # still spans the block, so only buffer counts shrink.
        leaf_count = min(row["leaves"], math.ceil(sinks / options.fanout))
        trunk_count = min(row["trunk"], tree_size(sinks, options.fanout) - math.ceil(sinks / options.fanout))
        row["rebuilt"] = leaf_count + trunk_count
        internal = row["leaf_internal"] * (leaf_count / row["leaves"] if row["leaves"] else 0.0)
        internal += row["trunk_internal"] * (trunk_count / row["trunk"] if row["trunk"] else 0.0)
        after += (internal + sink_power + row["input"] * row["rebuilt"] / row["buffers"]
                  + (row["leaf_wire"] - row["gated_wire"]) + row["trunk_wire"])
    tree_now = tree["internal"] + tree["switching"]
    if abs(now - tree_now) > 1e-3 * tree_now:
        raise InputError(f"tree split {now:.6g} W does not add up to {tree_now:.6g} W")
    tree_saving = (now - leaves) - after
    gate_group = sum(breakdown.instances[name][4] for name in breakdown.gates)
    free = stats["free"]

    other = other_recovery(breakdown, gated, share)

    rows = [
        ["gated flops", len(gated), f"{kept} stay on the free-running clock"],
        ["their clock pins", mw(clock_pins), f"saved while the gates are closed, {100 * closed:.0f}% of cycles"],
        ["their leaf share", mw(leaves), "saved with each group placed behind its gate"],
        ["new gates", new_gates, f"one per {options.flops_per_gate} flops of a register, {mw(gate_each, 4)} mW each"],
        ["gating saves", mw(gating), ""],
        ["free-running tree buffers", int(free["buffers"]), f"{int(free['sinks'])} sinks now"],
        ["  rebuilt", int(free["rebuilt"]), f"{int(free['sinks'] - free['gated'] + new_gates)} sinks at fanout {options.fanout}"],
        ["  of them leaves", f"{int(free['leaves'])} to {int(min(free['leaves'], math.ceil((free['sinks'] - free['gated'] + new_gates) / options.fanout)))}", ""],
        ["gated tree buffers", int(sum(r["buffers"] for n, r in stats.items() if n != "free")),
         f"behind {len(stats) - 1} existing gates"],
        ["  rebuilt", int(sum(r["rebuilt"] for n, r in stats.items() if n != "free")), "no subtree grows"],
        ["tree now", mw(tree_now), ""],
        ["tree rebuilt", mw(after), "gated sinks removed"],
        ["tree rebuild saves", mw(tree_saving), "beyond the gated leaves"],
        ["clock group now", mw(tree_now + gate_group), "tree buffers and gates"],
        ["clock group after", mw(after + gate_group + new_gates * gate_each), "new gates included"],
        ["level now", mw(breakdown.total, 2), ""],
        ["level after", mw(breakdown.total - gating - tree_saving, 2), "both changes"],
    ]
    return table(f"Planned changes, gating {', '.join(sorted(options.gate)) or 'nothing'} (mW unless counted):",
                 ["Item", "Value", "Note"], rows) + "\n" + other


def other_recovery(breakdown, gated, share):
    # Pools that further work could draw on, none of them counted above.
    sized = defaultdict(lambda: [0, 0.0])
    hold = [0, 0.0]
    still = defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage, total) in breakdown.instances.items():
        kind = breakdown.kind(name)
        if kind == "hold buffers":
            hold[0] += 1
            hold[1] += total
        elif kind in ("combinational logic", "repair buffers", "port buffers"):
            strength = re.search(r"_(\d+)$", master)
            if strength and int(strength.group(1)) > 1:
                sized[kind][0] += 1
                sized[kind][1] += total
        elif kind == "flops" and name not in gated and breakdown.toggles.get(name, 1) == 0:
            unit = breakdown.unit_name(name)
            still[unit][0] += 1
            still[unit][1] += breakdown.idle[name][0] + share.get(name, 0.0)
    rows = [[f"{kind} above the smallest size", count, mw(power)] for kind, (count, power) in sorted(sized.items())]
    rows.append(["hold buffers", hold[0], mw(hold[1])])
    for unit, (count, power) in sorted(still.items(), key=lambda item: -item[1][1]):
        rows.append([f"still flops outside the gated groups, {unit}", count, mw(power)])
    rows.append(["still flops outside the gated groups, all", sum(c for c, _p in still.values()),
                 mw(sum(p for _c, p in still.values()))])
    return table("Other recovery pools (mW):", ["Pool", "Cells", "Power"], rows,
                 "Sized cells and hold buffers give their whole power, of which only a part can go. "
                 "Still flops give their clock pins with their leaf share.")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Power by cell kind and unit of one signed-off level")
    parser.add_argument("--signoff", required=True, help="sign-off folder of one level")
    parser.add_argument("--netlist", required=True, help="output of power_netlist.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gate", action="append", default=[], help="unit whose registers get gates")
    parser.add_argument("--keep", default="", help="registers that stay on the free-running clock")
    parser.add_argument("--flops-per-gate", type=int, default=32)
    parser.add_argument("--gate-pin-pf", type=float, default=0.0)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--open-fraction", type=float, default=0.0, help="share of cycles with a gate open")
    options = parser.parse_args()
    options.instances = os.path.join(options.signoff, "power", "instances.tsv")
    try:
        instances = read_instances(options.instances)
        clock_nets, nets, idle, toggles = read_netlist(options.netlist)
        breakdown = Breakdown(options.level, instances, clock_nets, nets, idle, toggles)
        missing = [unit for unit in options.gate if unit not in set(breakdown.registers.values())]
        if missing:
            raise InputError(f"no registers in unit {missing[0]}")
        print(report(breakdown, options))
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
