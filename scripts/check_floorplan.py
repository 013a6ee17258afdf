#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed level against its floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")

PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfbbp_1"}
UNCOUNTED = ("sg13g2_fill", "sg13g2_decap")
SITE = 0.48
CHANNEL_SHARE = 0.25


# ---------------------------------------------------------------- inputs
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_points(paths):
    # Centre of each macro pin's first shape, in the master's own frame
    points = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and len(words) >= 5 and words[0] == "RECT" and pin not in points.get(name, {}):
                x0, y0, x1, y1 = (float(w) for w in words[1:5])
                points.setdefault(name, {})[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return points


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "units": 1000.0}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    design["rows"] = [(x / scale, y / scale, count * step / scale) for x, y, count, step in design["rows"]]
    return design


def parse_statement(design, section, words):
    scale = design["units"]
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        design["components"][unescape(name)] = (master, place)
    elif section == "PINS":
        net = words[words.index("NET") + 1] if "NET" in words else None
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        design["pins"][name] = {"net": net, "layer": layer, "place": place, "use": use, "direction": direction}
    elif section == "NETS":
        pairs = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][unescape(name)] = [(unescape(a), b) for a, b in pairs]


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- geometry
def box_of(component, sizes):
    master, place = component
    width, height = sizes[master]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def edge_of(place, die):
    x, y = place
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


# ---------------------------------------------------------------- checks
class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def level_sizes(build):
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef"))
    lefs += glob.glob(os.path.join(build, "lsf_part", "views", "lsf_part.lef"))
    return read_sizes(lefs)


def split_components(design, sizes):
    components = design["components"]
    macros = {n: c for n, c in components.items() if c[0] in sizes and not c[0].startswith("sg13g2_")}
    cells = {n: c for n, c in components.items() if c[0].startswith("sg13g2_") and not c[0].startswith(UNCOUNTED)}
    return macros, cells


def utilization(level, design, settings, sizes):
    # Cell area over the rows left beside the keep-outs, with the area of both
    macros, cells = split_components(design, sizes)
    hard, channels = keepout_boxes(level, settings, macros, sizes)
    hard = [grow(k, -SITE) for k in hard]
    die = design["die"]
    margin_x = settings.get("margin_x", settings.get("die_margin", 0.0))
    margin_y = settings.get("margin_y", settings.get("die_margin", 0.0))
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values())
    free_area = row_area(level, core, hard + channels)
    return cell_area, free_area, cell_area / free_area


def check_level(level, def_path, setup_path):
    settings = read_settings(setup_path)
    sizes = level_sizes(os.path.join(ROOT, "build"))
    design = read_def(def_path)
    die = design["die"]
    checks = Checks()

    components = design["components"]
    macros, cells = split_components(design, sizes)
    placed = all(c[1] is not None for c in components.values())
    checks.expect(placed, f"{level}: every instance is placed")
    if not placed:
        return checks

    # Macros and their orientation
    expected = expected_macros(level, settings)
    for master, orients in expected.items():
        names = sorted((n for n, c in macros.items() if c[0] == master), key=natural)
        found = [macros[n][1][2] for n in names]
        checks.expect(found == orients, f"{level}: {master} orientations {found}, planned {orients}")
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    checks.expect(not clashes, f"{level}: no two macros overlap ({len(clashes)} pairs)")
    for name, component in macros.items():
        box = boxes[name]
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        checks.expect(inside, f"{level}: macro {name} lies inside the die")

    # Keep-outs
    hard, channels = keepout_boxes(level, settings, macros, sizes)
    hard = [grow(k, -SITE) for k in hard]
    intruders = [n for n, c in cells.items() if any(overlaps(box_of(c, sizes), k) for k in hard)]
    checks.expect(not intruders, f"{level}: no cell in a halo ({len(intruders)} found{', e.g. ' + intruders[0] if intruders else ''})")
    # The banks' own registers sit in the channel beside their pins, and
    # only the other cells count against its share.
    rules, loose = interface_registers(level, design, settings, sizes)
    own = {name for rule in rules.values() for key in rule for name in (key if isinstance(key, tuple) else (key,))}
    if channels:
        inside = [n for n, c in cells.items() if any(overlaps(box_of(c, sizes), k) for k in channels)]
        used = sum(sizes[cells[n][0]][0] * sizes[cells[n][0]][1] for n in inside if n not in own)
        registers = sum(sizes[cells[n][0]][0] * sizes[cells[n][0]][1] for n in inside if n in own)
        rows = row_area(level, channels[0], hard)
        share = used / rows if rows else 0.0
        checks.expect(share <= CHANNEL_SHARE, f"{level}: channel rows {share:.3f} full without the bank registers "
                      f"({registers / rows if rows else 0.0:.3f} more with them), at most {CHANNEL_SHARE:.2f} so that wires keep them")

    # Utilization of the rows beside the keep-outs
    filled = utilization(level, design, settings, sizes)[2]
    if level == "lsf_part":
        target = settings["utilization"]
        checks.expect(target - 0.02 <= filled <= target + 0.12,
                      f"{level}: utilization {filled:.3f} of the free rows, sized at {target:.2f} and at most {target + 0.12:.2f} placed")
    else:
        checks.expect(filled <= settings["place_density"],
                      f"{level}: spine utilization {filled:.3f}, at most {settings['place_density']:.2f}")

    # Pin sides
    for name, patterns, edge, span in pin_targets(level, settings, die, macros, sizes):
        pins = [p for n, p in design["pins"].items() if p["use"] == "SIGNAL" and any(match(n, pattern) for pattern in patterns)]
        wrong = [p for p in pins if p["place"] is None or edge_of(p["place"], die) != edge
                 or not (span[0] - 1 <= (p["place"][0] if edge in ("top", "bottom") else p["place"][1]) <= span[1] + 1)]
        names = [n for n, p in design["pins"].items() if p in wrong]
        checks.expect(pins and not wrong, f"{level}: {len(pins)} {name} pins on the {edge} edge within {span[0]:.0f} to {span[1]:.0f} um ({len(wrong)} outside{', e.g. ' + names[0] if names else ''})")

    # Routing layers
    limits = open(os.path.join(ROOT, "signoff", f"{level}.limits.toml")).read()
    top_layer = re.search(r'top_layer\s*=\s*"(\w+)"', limits).group(1)
    checks.expect(settings["max_layer"] == top_layer, f"{level}: routing up to {settings['max_layer']}, limit {top_layer}")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    high = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL" and p["layer"] and order.index(p["layer"]) > order.index(top_layer)]
    checks.expect(not high, f"{level}: no signal pin above {top_layer} ({len(high)} found)")

    # Scan flops and chains
    plain = [n for n, c in cells.items() if c[0] in PLAIN_FLOPS]
    scan = [n for n, c in cells.items() if c[0] in SCAN_FLOPS]
    share = len(scan) / max(1, len(scan) + len(plain))
    checks.expect(share == 1.0, f"{level}: scan flop share {share:.4f} of {len(scan) + len(plain)} flops")
    enabled = set(inst for inst, pin in buffered_loads(design, "scan_en") if pin == "SCE")
    checks.expect(set(scan) <= enabled, f"{level}: {len(enabled & set(scan))} of {len(scan)} scan flops shift on scan_en")
    chains = [str(int(i)) for i in settings.get("scan_chains", [])] + [str(int(i)) for i in settings.get("test_chains", [])]
    ends = [index for index in chains if chain_end(design, f"scan_out[{index}]") in SCAN_FLOPS]
    checks.expect(len(ends) == len(chains), f"{level}: {len(ends)} of {len(chains)} chains end on a scan flop at scan_out")

    check_registers(level, design, settings, sizes, rules, loose, checks)
    return checks


# ---------------------------------------------------------------- interface registers
# The rules of the flow's place stage, traced again on the placed DEF: the
# register that drives each macro input through repeaters (and on the
# enables one gate with test_mode), the register that each A_DOUT bit feeds
# directly, and the same at the link ports. Each must lie within its reach
# of the pins it serves.
MACRO_INPUTS = {"A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN",
                "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN"}
GATED_INPUTS = {"A_MEN", "A_BIST_MEN", "A_BIST_EN"}
TEST_GATES = ("sg13g2_and2_", "sg13g2_nand2_", "sg13g2_or2_", "sg13g2_nor2_", "sg13g2_nand2b_", "sg13g2_nor2b_")
OUTPUT_PINS = {"Q", "X", "Y"}


def is_register(master):
    return master.startswith("sg13g2_") and "df" in master


def net_driver(design, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return inst, pin
        elif pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
            return inst, pin
    return None


def from_port(design, net, port):
    by_pin = net_index(design)
    for _ in range(32):
        driver = net_driver(design, net)
        if driver is None:
            return False
        inst, pin = driver
        if inst == "PIN":
            return pin == port
        pins = repeater(design["components"][inst][0])
        if not pins:
            return False
        net = by_pin.get((inst, pins[0]))
    return False


def driving_register(design, net, gate_allowed):
    by_pin = net_index(design)
    for _ in range(32):
        driver = net_driver(design, net)
        if driver is None or driver[0] == "PIN":
            return None
        inst, pin = driver
        master = design["components"][inst][0]
        if is_register(master):
            return inst if pin == "Q" else None
        pins = repeater(master)
        if pins:
            net = by_pin.get((inst, pins[0]))
            continue
        if not gate_allowed or not master.startswith(TEST_GATES):
            return None
        inputs = [by_pin.get((inst, p)) for i, p in design["nets_of"].get(inst, []) if p not in OUTPUT_PINS]
        test = [n for n in inputs if from_port(design, n, "test_mode")]
        others = [n for n in inputs if n not in test]
        if len(test) != 1 or len(others) != 1:
            return None
        gate_allowed = False
        net = others[0]
    return None


def captured_registers(design, net):
    # Registers whose D input the net reaches through repeaters, and whether
    # every load on the way is one
    by_pin = net_index(design)
    found, direct, pending, seen = set(), True, [net], set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                continue
            master = design["components"][inst][0]
            pins = repeater(master)
            if pins and pin == pins[0]:
                pending.append(by_pin.get((inst, pins[1])))
            elif is_register(master) and pin == "D":
                found.add(inst)
            elif pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                direct = False
    return sorted(found, key=natural), direct


def macro_pin_point(component, pin, points, sizes):
    master, (x, y, orient) = component
    width, height = sizes[master]
    px, py = points[master][pin]
    if orient in ("FS", "S"):
        py = height - py
    if orient in ("FN", "S"):
        px = width - px
    return x + px, y + py


def centre(component, sizes):
    box = box_of(component, sizes)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def served_pins(design, settings, level, points, sizes):
    # Interface registers by rule: {rule: {register: [pin points]}} and the
    # count of pins without an own register
    components = design["components"]
    rules = {"launch": {}, "capture": {}, "output": {}, "input": {}}
    loose = {}
    masters = [settings["bank_master"]] if level == "lsf_part" else [settings["table_master"]]
    for name, component in sorted(components.items()):
        if component[0] not in masters:
            continue
        for (inst, pin), net in net_index(design).items():
            if inst != name or len(design["nets"].get(net, [])) < 2:
                continue
            bus = pin.split("[")[0]
            point = macro_pin_point(component, pin, points, sizes)
            if bus in MACRO_INPUTS:
                register = driving_register(design, net, bus in GATED_INPUTS)
                chosen, rule = [register] if register else [], "launch"
            elif bus == "A_DOUT":
                found, direct = captured_registers(design, net)
                chosen, rule = (found if direct else []), "capture"
            else:
                continue
            if not chosen:
                loose[f"{name} {bus}"] = loose.get(f"{name} {bus}", 0) + 1
            elif rule == "launch":
                rules[rule].setdefault(chosen[0], []).append(point)
            else:
                rules[rule].setdefault(tuple(chosen), []).append(point)
    if level == "lsf_top":
        for port, info in design["pins"].items():
            if info["use"] != "SIGNAL" or info["place"] is None:
                continue
            net = net_index(design).get(("PIN", port), port)
            if info["direction"] == "OUTPUT" and any(match(port, p) for p in settings["east_register_ports"]):
                register = driving_register(design, net, False)
                if register:
                    rules["output"].setdefault(register, []).append(info["place"])
                else:
                    loose[port.split("[")[0]] = loose.get(port.split("[")[0], 0) + 1
            elif info["direction"] == "INPUT" and any(match(port, p) for p in settings["west_register_ports"]):
                found, direct = captured_registers(design, net)
                if found and direct:
                    rules["input"].setdefault(tuple(found), []).append(info["place"])
                else:
                    loose[port.split("[")[0]] = loose.get(port.split("[")[0], 0) + 1
    return rules, loose


def interface_registers(level, design, settings, sizes):
    lefs = glob.glob(os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef"))
    points = read_pin_points(lefs)
    design["nets_of"] = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            design["nets_of"].setdefault(inst, []).append((inst, pin))
    return served_pins(design, settings, level, points, sizes)


def check_registers(level, design, settings, sizes, rules, loose, checks):
    if "register_reach" not in settings:
        checks.expect(False, f"{level}: the flow settings give no register_reach")
        return
    components = design["components"]
    reach = {"launch": settings.get("launch_reach", settings["register_reach"]), "capture": settings["register_reach"],
             "output": settings.get("port_register_reach", 0.0), "input": settings.get("port_register_reach", 0.0)}
    kinds = ["launch", "capture"] + (["output", "input"] if level == "lsf_top" else [])
    for rule in kinds:
        # A register serving several pins is judged at the nearest, and a
        # pin feeding several registers by the nearest of them.
        distances = []
        for registers, pin_points in rules[rule].items():
            names = registers if isinstance(registers, tuple) else (registers,)
            best = min((abs(x - px) + abs(y - py), name)
                       for name in names for x, y in [centre(components[name], sizes)] for px, py in pin_points)
            distances.append(best)
        beyond = [d for d in distances if d[0] > reach[rule]]
        worst = max(distances) if distances else (0.0, "none")
        checks.expect(distances and not beyond,
                      f"{level}: {len(distances)} {rule} registers within {reach[rule]:.0f} um of their "
                      f"{'macro pins' if rule in ('launch', 'capture') else 'ports'} "
                      f"({len(beyond)} beyond, worst {worst[0]:.1f} um at {worst[1]})")
    if loose:
        print(f"note  {level}: {sum(loose.values())} interface pins without an own register: "
              + ", ".join(f"{key} {count}" for key, count in sorted(loose.items())))


# Repeaters that repair puts on a net: input pin, output pin, inverting
REPEATERS = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False), "sg13g2_inv_": ("A", "Y", True)}


def repeater(master):
    for prefix, pins in REPEATERS.items():
        if master.startswith(prefix):
            return pins
    return None


def net_index(design):
    if "by_pin" not in design:
        by_pin = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                by_pin[(inst, pin)] = net
        design["by_pin"] = by_pin
    return design["by_pin"]


def buffered_loads(design, port):
    # Loads of a port's net and of the repeater tree behind it, where the
    # signal arrives upright
    by_pin = net_index(design)
    loads = []
    pending = [(by_pin.get(("PIN", port), port), False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            pins = repeater(design["components"].get(inst, ("",))[0])
            if pins and pin == pins[0]:
                pending.append((by_pin.get((inst, pins[1])), inverted != pins[2]))
            elif not inverted:
                loads.append((inst, pin))
    return loads


def chain_end(design, port):
    # Master of the flop that drives a port upright through repeaters
    by_pin = net_index(design)
    net = by_pin.get(("PIN", port))
    inverted = False
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN" and pin in ("Q", "X", "Y")]
        if not drivers:
            return None
        inst, pin = drivers[0]
        master = design["components"][inst][0]
        if pin == "Q":
            return None if inverted else master
        pins = repeater(master)
        if not pins:
            return None
        inverted = inverted != pins[2]
        net = by_pin.get((inst, pins[0]))
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def match(name, pattern):
    return re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name) is not None


def expected_macros(level, settings):
    if level == "lsf_part":
        return {settings["bank_master"]: ["N", "FS", "N"]}
    return {settings["part_master"]: ["N", "N", "FS", "FS"], settings["table_master"]: ["N", "N", "FS", "FS"]}


def keepout_boxes(level, settings, macros, sizes):
    # Hard keep-outs, where rows were cut, and channels, which hold at most
    # repeaters
    if level == "lsf_part":
        banks = [box_of(c, sizes) for c in macros.values() if c[0] == settings["bank_master"]]
        stack = (min(b[0] for b in banks), min(b[1] for b in banks), max(b[2] for b in banks), max(b[3] for b in banks))
        return [grow(b, settings["bank_halo"]) for b in banks], [grow(stack, settings["bank_halo"])]
    boxes = [grow(box_of(c, sizes), settings["macro_halo"]) for c in macros.values()]
    parts = [box_of(c, sizes) for c in macros.values() if c[0] == settings["part_master"]]
    west = max(p[2] for p in parts if p[0] == min(q[0] for q in parts))
    east = min(p[0] for p in parts if p[0] > min(q[0] for q in parts))
    spine = (max(p[3] for p in parts if p[1] == min(q[1] for q in parts)), min(p[1] for p in parts if p[1] > min(q[1] for q in parts)))
    boxes.append((west, min(p[1] for p in parts), east, spine[0]))
    boxes.append((west, spine[1], east, max(p[3] for p in parts)))
    return boxes, []


def row_area(level, core, keepouts):
    # Area of the core outside the keep-outs, on a 1 um raster
    x0, y0, x1, y1 = core
    free = 0.0
    step = 1.0
    y = y0
    while y < y1:
        spans = sorted((max(x0, k[0]), min(x1, k[2])) for k in keepouts if k[1] <= y < k[3])
        covered = 0.0
        edge = x0
        for start, end in spans:
            start = max(start, edge)
            if end > start:
                covered += end - start
                edge = end
        free += (x1 - x0 - covered) * step
        y += step
    return free


def pin_targets(level, settings, die, macros, sizes):
    if level == "lsf_part":
        length = settings["pin_end_length"]
        return [("sample", settings["sample_pins"], "bottom", (die[0], die[0] + length)),
                ("filtered", settings["filtered_pins"], "bottom", (die[2] - length, die[2])),
                ("clock", [settings["clock_pin"]], "bottom", ((die[0] + die[2]) / 2 - 0.5, (die[0] + die[2]) / 2 + 0.5)),
                ("other", ["*"], "bottom", (die[0], die[2]))]
    parts = [box_of(c, sizes) for c in macros.values() if c[0] == settings["part_master"]]
    bottom = min(p[1] for p in parts)
    spine = (max(p[3] for p in parts if p[1] == bottom), min(p[1] for p in parts if p[1] > bottom))
    west_parts = [p for p in parts if p[0] == min(q[0] for q in parts)]
    mouth = (west_parts[0][2] + min(p[0] for p in parts if p not in west_parts)) / 2
    span = settings["test_pin_span"]
    middle = (spine[0] + spine[1]) / 2
    return [("clock", [settings["clock_pin"]], "left", (middle - 0.5, middle + 0.5)),
            ("west", settings["west_pins"], "left", spine),
            ("east", settings["east_pins"], "right", spine),
            ("test", settings["south_pins"], "bottom", (mouth - span / 2, mouth + span / 2))]


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("level", choices=["lsf_part", "lsf_top"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default: the level's placement)")
    parser.add_argument("--setup", help="flow settings (default: the level's setup.tcl)")
    args = parser.parse_args()
    def_path = args.def_path or os.path.join(ROOT, "build", args.level, "4_place.def")
    setup_path = args.setup or os.path.join(ROOT, "flow", args.level, "setup.tcl")
    checks = check_level(args.level, def_path, setup_path)
    print(f"{args.level}: {len(checks.failures)} floorplan target(s) missed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
