#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_figures.py : current density, tap currents and drop at peak
# ----------------------------------------------------------------------------

import argparse
import bisect
import csv
import math
import os
import sys
from collections import defaultdict

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class InputError(Exception):
    pass


# ---------------------------------------------------------------- geometry
def place_point(x, y, orient, width, height):
    # Macro shapes in placed coordinates, width and height being the macro's own.
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return height - y, width - x
    if orient == "FE":
        return y, x
    raise InputError(f"unknown orientation {orient}")


def place_rect(rect, orient, width, height, dx, dy):
    x0, y0 = place_point(rect[0], rect[1], orient, width, height)
    x1, y1 = place_point(rect[2], rect[3], orient, width, height)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def turn_rect(rect, orient):
    # Pin and via shapes turn about their own origin.
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
    }
    if orient not in turns:
        raise InputError(f"unknown orientation {orient}")
    x0, y0 = turns[orient](rect[0], rect[1])
    x1, y1 = turns[orient](rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class LayerIndex:
    # Rectangles of one net on one layer, bucketed for cross-section queries.

    def __init__(self, bucket):
        self.bucket = bucket
        self.rects = []
        self.cells = defaultdict(list)

    def add(self, rect):
        index = len(self.rects)
        self.rects.append(rect)
        size = self.bucket
        for bx in range(rect[0] // size, rect[2] // size + 1):
            for by in range(rect[1] // size, rect[3] // size + 1):
                self.cells[(bx, by)].append(index)

    def extent(self, x, y, across_y, cap):
        # Width of the conductor through (x, y), measured along y when across_y,
        # and never more than cap.
        size = self.bucket
        low = high = y if across_y else x
        seen = set()
        spans = []
        while True:
            if across_y:
                keys = [(x // size, b) for b in range(low // size, high // size + 1)]
            else:
                keys = [(b, y // size) for b in range(low // size, high // size + 1)]
            for key in keys:
                for index in self.cells.get(key, ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    x0, y0, x1, y1 = self.rects[index]
                    if across_y and x0 <= x <= x1:
                        spans.append((y0, y1))
                    elif not across_y and y0 <= y <= y1:
                        spans.append((x0, x1))
            point = y if across_y else x
            found = None
            start = end = None
            for s0, s1 in sorted(spans):
                if start is None or s0 > end:
                    if start is not None and start <= point <= end:
                        found = (start, end)
                        break
                    start, end = s0, s1
                else:
                    end = max(end, s1)
            if found is None and start is not None and start <= point <= end:
                found = (start, end)
            if found is None:
                return 0
            if found == (low, high) or found[1] - found[0] >= cap:
                return min(found[1] - found[0], cap)
            low, high = found


# ---------------------------------------------------------------- LEF
HEADERS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "END", "SITE", "UNITS",
           "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "BEGINEXT"}


def lef_statements(path):
    # Yields (header, tokens). A block header stands alone on its line with no
    # semicolon. Keywords are compared in upper case, since kits mix the case.
    if not os.path.isfile(path):
        raise InputError(f"missing LEF {path}")
    pending = []
    quoted = False
    with open(path) as handle:
        for line in handle:
            text = []
            for char in line:
                if char == '"':
                    quoted = not quoted
                    continue
                if quoted:
                    continue
                if char == "#":
                    break
                text.append(char)
            tokens = "".join(text).replace(";", " ; ").split()
            if not tokens:
                continue
            if not pending and ";" not in tokens and tokens[0].upper() in HEADERS:
                yield True, [tokens[0].upper()] + tokens[1:]
                continue
            for token in tokens:
                if token == ";":
                    if pending:
                        yield False, [pending[0].upper()] + pending[1:]
                    pending = []
                else:
                    pending.append(token)
    if pending:
        raise InputError(f"{path}: statement without a semicolon at the end")


def lef_rect(tokens, scale):
    numbers = tokens[1:]
    if numbers and numbers[0].upper() == "MASK":
        numbers = numbers[2:]
    values = [float(v) * scale for v in numbers]
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


class Tech:
    def __init__(self, path):
        self.dbu = 1000
        self.order = []
        self.kind = {}
        self.min_width = {}
        self.spacing = {}
        self.pitch = {}
        self.limit = {}
        self.vias = {}
        self._read(path)
        for layer in self.order:
            if self.kind[layer] is None:
                raise InputError(f"{path}: layer {layer} has no TYPE")
        self.routing = [name for name in self.order if self.kind[name] == "ROUTING"]
        self.cut_between = {}
        for position, name in enumerate(self.order):
            if self.kind[name] != "CUT":
                continue
            below = [n for n in self.order[:position] if self.kind[n] == "ROUTING"]
            above = [n for n in self.order[position + 1:] if self.kind[n] == "ROUTING"]
            if below and above:
                self.cut_between[(below[-1], above[0])] = name
                self.cut_between[(above[0], below[-1])] = name

    def _read(self, path):
        block = None
        name = None
        via = None
        pending = None
        for header, tokens in lef_statements(path):
            head = tokens[0]
            if header and head == "END":
                if block is not None and len(tokens) >= 2 and tokens[1] == name:
                    if block == "VIA":
                        self.vias[name] = via
                    block = name = via = pending = None
                elif block == "UNITS" and len(tokens) >= 2 and tokens[1].upper() == "UNITS":
                    block = None
                elif block == "PROPERTYDEFINITIONS" and len(tokens) >= 2:
                    block = None
                continue
            if header and block is None:
                if head in ("UNITS", "PROPERTYDEFINITIONS"):
                    block = head
                elif head in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(tokens) >= 2:
                    block, name = head, tokens[1]
                    if head == "LAYER":
                        self.order.append(name)
                        self.kind[name] = None
                    elif head == "VIA":
                        via = {"rects": [], "rule": {}, "layer": None}
                continue
            if block == "UNITS" and head == "DATABASE" and len(tokens) >= 3:
                self.dbu = int(float(tokens[2]))
            elif block == "LAYER":
                self._layer_statement(name, tokens, pending)
                if head == "DCCURRENTDENSITY" and tokens[2].upper() in ("WIDTH", "CUTAREA"):
                    pending = (tokens[2].upper(), [float(v) for v in tokens[3:]])
                elif head == "TABLEENTRIES":
                    pending = None
            elif block == "VIA":
                if head == "LAYER":
                    via["layer"] = tokens[1]
                elif head == "RECT":
                    via["rects"].append((via["layer"], lef_rect(tokens, 1.0)))
                elif head == "POLYGON":
                    raise InputError(f"via {name}: polygon shapes are not read")
                elif head in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                    via["rule"][head] = tokens[1:]

    def _layer_statement(self, layer, tokens, pending):
        head = tokens[0]
        if head == "TYPE":
            self.kind[layer] = tokens[1].upper()
        elif head == "WIDTH" and len(tokens) == 2:
            self.min_width[layer] = float(tokens[1])
        elif head == "SPACING" and len(tokens) == 2:
            self.spacing.setdefault(layer, float(tokens[1]))
        elif head == "SPACINGTABLE" and "WIDTH" in tokens:
            # The first entry of a parallel-run table is the layer's minimum spacing.
            position = tokens.index("WIDTH")
            self.spacing.setdefault(layer, float(tokens[position + 2]))
        elif head == "PITCH" and len(tokens) >= 2:
            self.pitch[layer] = min(float(v) for v in tokens[1:])
        elif head == "DCCURRENTDENSITY":
            if len(tokens) < 3 or tokens[1].upper() != "AVERAGE":
                raise InputError(f"DCCURRENTDENSITY of {layer}: cannot read {' '.join(tokens)}")
            if tokens[2].upper() not in ("WIDTH", "CUTAREA"):
                self.limit[layer] = ("VALUE", float(tokens[2]))
        elif head == "TABLEENTRIES" and pending is not None:
            values = [float(v) for v in tokens[1:]]
            if len(values) != len(pending[1]):
                raise InputError(f"DCCURRENTDENSITY table of {layer} has unequal rows")
            self.limit[layer] = (pending[0], list(zip(pending[1], values)))

    def table_value(self, layer, key):
        # Tables are interpolated linearly between entries and held at their ends.
        kind, data = self.limit[layer]
        if kind == "VALUE":
            return data
        points = sorted(data)
        if key <= points[0][0]:
            return points[0][1]
        if key >= points[-1][0]:
            return points[-1][1]
        position = bisect.bisect_right([p[0] for p in points], key)
        (k0, v0), (k1, v1) = points[position - 1], points[position]
        return v0 + (v1 - v0) * (key - k0) / (k1 - k0)

    def wire_limit_ma(self, layer, width_um):
        return self.table_value(layer, width_um) * width_um

    def cut_limit_ma(self, layer, cut_area_um2):
        # A CUTAREA table is per square micron. A single value is per cut, as
        # the kit states its via limits.
        if self.limit[layer][0] == "CUTAREA":
            return self.table_value(layer, cut_area_um2) * cut_area_um2
        return self.table_value(layer, cut_area_um2)

    def describe_limit(self, layer):
        kind, data = self.limit[layer]
        unit = "mA/um" if self.kind[layer] == "ROUTING" else "mA/cut"
        if kind == "VALUE":
            return f"{data:g} {unit}"
        return f"{kind.lower()} table"


class CellLibrary:
    def __init__(self, paths, dbu):
        self.macros = {}
        for path in paths:
            self._read(path, dbu)

    def _read(self, path, dbu):
        macro = None
        pin = None
        layer = None
        in_obs = False
        for header, tokens in lef_statements(path):
            head = tokens[0]
            if header and head == "MACRO" and len(tokens) >= 2:
                macro = {"name": tokens[1], "size": (0, 0), "origin": (0, 0), "pins": defaultdict(list)}
                pin = None
                continue
            if macro is None:
                continue
            if header and head == "END":
                if len(tokens) == 1:
                    in_obs = False
                    layer = None
                elif tokens[1] == macro["name"]:
                    self.macros[macro["name"]] = macro
                    macro = pin = None
                elif tokens[1] == pin:
                    pin = None
                continue
            if header and head == "OBS":
                in_obs = True
                continue
            if header and head == "PIN" and len(tokens) >= 2:
                pin = tokens[1]
                continue
            if header or in_obs:
                continue
            if head == "SIZE" and pin is None:
                macro["size"] = (round(float(tokens[1]) * dbu), round(float(tokens[3]) * dbu))
            elif head == "ORIGIN" and pin is None:
                macro["origin"] = (round(float(tokens[1]) * dbu), round(float(tokens[2]) * dbu))
            elif pin is not None and head == "LAYER":
                layer = tokens[1]
            elif pin is not None and head in ("RECT", "POLYGON") and layer is not None:
                # A polygon is taken as its bounding box.
                rect = tuple(round(v) for v in lef_rect(tokens, dbu))
                macro["pins"][pin].append((layer, rect, head == "POLYGON"))


# ---------------------------------------------------------------- DEF
def read_def_sections(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    sections = defaultdict(list)
    header = {"rows": [], "tracks": [], "gcells": []}
    current = None
    keep = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                word = stripped.split(" ", 1)[0]
                if word in keep:
                    current = word
                    sections[current]
                elif word == "UNITS":
                    header["dbu"] = int(stripped.split()[3])
                elif word == "DIEAREA":
                    header["die"] = stripped
                elif word == "ROW":
                    header["rows"].append(stripped.split())
                elif word == "TRACKS":
                    header["tracks"].append(stripped.split())
                elif word == "GCELLGRID":
                    header["gcells"].append(stripped.split())
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            # Of the signal nets only the Metal5 wires are needed.
            if current == "NETS" and " Metal5 " not in f" {stripped} ":
                continue
            sections[current].append(stripped)
    if "dbu" not in header:
        raise InputError(f"{path}: no UNITS line")
    for name in keep:
        if name not in sections:
            raise InputError(f"{path}: no {name} section")
    return header, sections


def def_statements(lines):
    statement = []
    for line in lines:
        for token in line.split():
            if token == ";":
                if statement:
                    yield statement
                statement = []
            elif token.endswith(";") and token != ";":
                statement.append(token[:-1])
                yield statement
                statement = []
            else:
                statement.append(token)
    if statement:
        yield statement


def parse_point(tokens, position, previous):
    # ( x y [ext] ), where * repeats the previous coordinate
    if tokens[position] != "(":
        raise InputError(f"expected a point at {' '.join(tokens[position:position + 4])}")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    x = previous[0] if values[0] == "*" else int(float(values[0]))
    y = previous[1] if values[1] == "*" else int(float(values[1]))
    extension = int(float(values[2])) if len(values) > 2 else 0
    return (x, y), extension, end + 1


class ViaShapes:
    def __init__(self, tech, dbu):
        self.tech = tech
        self.dbu = dbu
        self.defs = {}

    def add_tech(self):
        # LEF vias are in microns, DEF vias in database units.
        for name, via in self.tech.vias.items():
            if via["rule"]:
                self.defs[name] = self._from_rule(name, via["rule"], self.dbu)
            else:
                self.defs[name] = [(layer, tuple(round(v * self.dbu) for v in rect)) for layer, rect in via["rects"]]

    def add_def(self, statements):
        for statement in statements:
            if statement[0] != "-":
                continue
            name = statement[1]
            fields = {}
            rects = []
            position = 2
            while position < len(statement):
                if statement[position] != "+":
                    position += 1
                    continue
                key = statement[position + 1]
                position += 2
                if key == "RECT":
                    layer = statement[position]
                    position += 1
                    if statement[position] == "+" and statement[position + 1] == "MASK":
                        position += 3
                    p0, _, position = parse_point(statement, position, (0, 0))
                    p1, _, position = parse_point(statement, position, p0)
                    rects.append((layer, (min(p0[0], p1[0]), min(p0[1], p1[1]), max(p0[0], p1[0]), max(p0[1], p1[1]))))
                    continue
                if key == "POLYGON":
                    raise InputError(f"via {name}: polygon shapes are not read")
                values = []
                while position < len(statement) and statement[position] != "+":
                    values.append(statement[position])
                    position += 1
                fields[key] = values
            self.defs[name] = self._from_rule(name, fields, 1) if "VIARULE" in fields else rects

    def _from_rule(self, name, fields, scale):
        if "PATTERN" in fields:
            raise InputError(f"via {name}: cut patterns are not read")

        def numbers(key, count, default=None):
            if key not in fields:
                if default is None:
                    raise InputError(f"via {name}: no {key}")
                return default
            return [round(float(v) * scale) for v in fields[key][:count]]

        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bot_x, bot_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, cols = (int(v) for v in fields["ROWCOL"][:2]) if "ROWCOL" in fields else (1, 1)
        origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
        offset = numbers("OFFSET", 4, [0, 0, 0, 0])
        bottom, cut, top = fields["LAYERS"][:3]
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        left = origin_x - width // 2
        low = origin_y - height // 2
        rects = [
            (bottom, (left + offset[0] - bot_x, low + offset[1] - bot_y,
                      left + width + offset[0] + bot_x, low + height + offset[1] + bot_y)),
            (top, (left + offset[2] - top_x, low + offset[3] - top_y,
                   left + width + offset[2] + top_x, low + height + offset[3] + top_y)),
        ]
        for row in range(rows):
            for col in range(cols):
                x0 = left + col * (cut_x + space_x)
                y0 = low + row * (cut_y + space_y)
                rects.append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
        return rects


class NetGeometry:
    def __init__(self, net, tech, dbu):
        self.net = net
        self.tech = tech
        self.layers = {}
        for layer in tech.routing:
            # Buckets of about five tracks keep cell pins few in each.
            pitch = tech.pitch.get(layer, 1.0)
            self.layers[layer] = LayerIndex(round(min(10.0, max(1.0, 5 * pitch)) * dbu))
        self.arrays = defaultdict(list)
        self.pins = []
        self.polygons = 0
        self.use = None

    def add_rect(self, layer, rect):
        if self.tech.kind.get(layer) == "ROUTING":
            self.layers[layer].add(rect)

    def add_via(self, shapes, x, y, orient="N"):
        cuts = defaultdict(list)
        for layer, rect in shapes:
            placed = turn_rect(rect, orient)
            placed = (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y)
            kind = self.tech.kind.get(layer)
            if kind == "ROUTING":
                self.layers[layer].add(placed)
            elif kind == "CUT":
                cuts[layer].append(placed)
        for layer, rects in cuts.items():
            self.arrays[layer].append((min(r[0] for r in rects), min(r[1] for r in rects),
                                       max(r[2] for r in rects), max(r[3] for r in rects), len(rects),
                                       (rects[0][2] - rects[0][0]) * (rects[0][3] - rects[0][1])))


def read_special_net(statement, geometry, vias):
    connections = []
    position = 2
    while position < len(statement) and statement[position] == "(":
        end = statement.index(")", position)
        connections.append(tuple(statement[position + 1:end]))
        position = end + 1

    layer = None
    width = 0
    last = None
    while position < len(statement):
        token = statement[position]
        if token == "+":
            key = statement[position + 1]
            position += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    position += 1
                layer, width = statement[position], int(statement[position + 1])
                position += 2
                last = None
            elif key in ("SHAPE", "STYLE", "MASK"):
                position += 1
            elif key == "USE":
                geometry.use = statement[position]
                position += 1
            elif key == "RECT":
                rect_layer = statement[position]
                position += 1
                p0, _, position = parse_point(statement, position, (0, 0))
                p1, _, position = parse_point(statement, position, p0)
                geometry.add_rect(rect_layer, (min(p0[0], p1[0]), min(p0[1], p1[1]), max(p0[0], p1[0]), max(p0[1], p1[1])))
            elif key == "POLYGON":
                rect_layer = statement[position]
                position += 1
                points = []
                while position < len(statement) and statement[position] == "(":
                    point, _, position = parse_point(statement, position, points[-1] if points else (0, 0))
                    points.append(point)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                geometry.add_rect(rect_layer, (min(xs), min(ys), max(xs), max(ys)))
                geometry.polygons += 1
            elif key == "VIA":
                name = statement[position]
                position += 1
                orient = "N"
                if statement[position] in ORIENTS:
                    orient = statement[position]
                    position += 1
                while position < len(statement) and statement[position] == "(":
                    point, _, position = parse_point(statement, position, (0, 0))
                    if name not in vias.defs:
                        raise InputError(f"{geometry.net}: unknown via {name}")
                    geometry.add_via(vias.defs[name], point[0], point[1], orient)
            else:
                while position < len(statement) and statement[position] != "+":
                    position += 1
            continue
        if token == "NEW":
            layer, width = statement[position + 1], int(statement[position + 2])
            position += 3
            last = None
            continue
        if token == "(":
            point, extension, position = parse_point(statement, position, last or (0, 0))
            if last is not None and layer is not None and width > 0:
                half = width // 2
                if point[1] == last[1]:
                    x0, x1 = sorted((point[0], last[0]))
                    geometry.add_rect(layer, (x0 - extension, point[1] - half, x1 + extension, point[1] + width - half))
                elif point[0] == last[0]:
                    y0, y1 = sorted((point[1], last[1]))
                    geometry.add_rect(layer, (point[0] - half, y0 - extension, point[0] + width - half, y1 + extension))
                else:
                    raise InputError(f"{geometry.net}: diagonal special wire at {point}")
            last = point
            continue
        # a via at the last point
        name = token
        position += 1
        orient = "N"
        if position < len(statement) and statement[position] in ORIENTS:
            orient = statement[position]
            position += 1
        repeat = (1, 1, 0, 0)
        if position < len(statement) and statement[position] == "DO":
            repeat = (int(statement[position + 1]), int(statement[position + 3]),
                      int(statement[position + 5]), int(statement[position + 6]))
            position += 7
        if name not in vias.defs:
            raise InputError(f"{geometry.net}: unknown via {name}")
        if last is None:
            raise InputError(f"{geometry.net}: via {name} without a point")
        for i in range(repeat[0]):
            for j in range(repeat[1]):
                geometry.add_via(vias.defs[name], last[0] + i * repeat[2], last[1] + j * repeat[3], orient)
    return connections


def read_pins(statements, nets):
    pins = defaultdict(list)
    for statement in statements:
        if statement[0] != "-":
            continue
        name = statement[1]
        net = statement[statement.index("NET") + 1] if "NET" in statement else None
        if net not in nets:
            continue
        shapes = []
        port = []
        position = 2
        while position < len(statement):
            token = statement[position]
            if token == "+" and statement[position + 1] == "PORT":
                if port:
                    shapes.append(port)
                port = []
                position += 2
                continue
            if token == "+" and statement[position + 1] == "LAYER":
                layer = statement[position + 2]
                position += 3
                while statement[position] != "(":
                    position += 2
                p0, _, position = parse_point(statement, position, (0, 0))
                p1, _, position = parse_point(statement, position, p0)
                port.append(("rect", layer, (min(p0[0], p1[0]), min(p0[1], p1[1]), max(p0[0], p1[0]), max(p0[1], p1[1]))))
                continue
            if token == "+" and statement[position + 1] in ("FIXED", "PLACED", "COVER"):
                point, _, position = parse_point(statement, position + 2, (0, 0))
                orient = statement[position]
                position += 1
                port.append(("place", point, orient))
                continue
            position += 1
        if port:
            shapes.append(port)
        for port in shapes:
            places = [item for item in port if item[0] == "place"]
            if not places:
                raise InputError(f"pin {name} is not placed")
            _, point, orient = places[0]
            for item in port:
                if item[0] != "rect":
                    continue
                rect = turn_rect(item[2], orient)
                pins[net].append((name, item[1], (rect[0] + point[0], rect[1] + point[1], rect[2] + point[0], rect[3] + point[1])))
    return pins


def read_components(statements):
    components = []
    for statement in statements:
        if statement[0] != "-":
            continue
        name, master = statement[1], statement[2]
        for key in ("PLACED", "FIXED", "COVER"):
            if key in statement:
                position = statement.index(key)
                point, _, after = parse_point(statement, position + 1, (0, 0))
                components.append((name, master, point, statement[after]))
                break
    return components


# ---------------------------------------------------------------- one level
def load_level(def_path, tech, lef_paths):
    header, sections = read_def_sections(def_path)
    dbu = header["dbu"]
    library = CellLibrary(lef_paths, dbu)

    vias = ViaShapes(tech, dbu)
    vias.add_tech()
    vias.add_def(def_statements(sections["VIAS"]))

    nets = {}
    connections = {}
    for statement in def_statements(sections["SPECIALNETS"]):
        if statement[0] != "-" or statement[1] not in ("VDD", "VSS"):
            continue
        geometry = NetGeometry(statement[1], tech, dbu)
        connections[statement[1]] = read_special_net(statement, geometry, vias)
        nets[statement[1]] = geometry
    for net in ("VDD", "VSS"):
        if net not in nets:
            raise InputError(f"{def_path}: no special net {net}")

    # instance supply pins
    components = read_components(def_statements(sections["COMPONENTS"]))
    missing = set()
    for net, geometry in nets.items():
        wildcard = {item[1] for item in connections[net] if len(item) == 2 and item[0] == "*"}
        explicit = defaultdict(set)
        for item in connections[net]:
            if len(item) == 2 and item[0] not in ("*", "PIN"):
                explicit[item[0]].add(item[1])
        for name, master, point, orient in components:
            macro = library.macros.get(master)
            if macro is None:
                missing.add(master)
                continue
            width, height = macro["size"]
            for pin in wildcard | explicit.get(name, set()):
                shapes = macro["pins"].get(pin, ())
                for layer, rect, polygon in shapes:
                    shifted = (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                               rect[2] + macro["origin"][0], rect[3] + macro["origin"][1])
                    geometry.add_rect(layer, place_rect(shifted, orient, width, height, point[0], point[1]))
                    geometry.polygons += polygon
    if missing:
        raise InputError(f"{def_path}: no LEF for {', '.join(sorted(missing)[:5])}")

    # block pins
    pins = read_pins(def_statements(sections["PINS"]), ("VDD", "VSS"))
    for net, geometry in nets.items():
        for name, layer, rect in pins.get(net, ()):
            geometry.add_rect(layer, rect)
        geometry.pins = pins.get(net, [])
        if not geometry.pins:
            raise InputError(f"{def_path}: net {net} has no block pins")

    return {"def": def_path, "dbu": dbu, "nets": nets, "routing": tech.routing,
            "rows": header["rows"], "tracks": header["tracks"], "gcells": header["gcells"],
            "metal5": sections["NETS"]}


def read_currents(path, dbu):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        head = next(reader, None)
        if head is None or len(head) != 7 or "Current" not in head[6]:
            raise InputError(f"{path}: unexpected header {head}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError("field count")
                current = float(row[6])
                if not math.isfinite(current):
                    raise ValueError("current")
                rows.append((row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu),
                             row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu), current))
            except ValueError:
                raise InputError(f"{path}, line {number}: cannot parse {','.join(row)}")
    if not rows:
        raise InputError(f"{path}: no segments")
    return rows


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        head = next(reader, None)
        if head is None or len(head) != 6 or "Voltage" not in head[5]:
            raise InputError(f"{path}: unexpected header {head}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError("field count")
                voltage = float(row[5])
                if not math.isfinite(voltage):
                    raise ValueError("voltage")
                rows.append((row[0], row[1], float(row[3]), float(row[4]), voltage))
            except ValueError:
                raise InputError(f"{path}, line {number}: cannot parse {','.join(row)}")
    if not rows:
        raise InputError(f"{path}: no pins")
    return rows


# ---------------------------------------------------------------- density
def box_distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return dx * dx + dy * dy


def assign_arrays(segments, arrays, grid):
    # Each via segment belongs to the via array nearest to one of its ends.
    # The solver merges the nodes of an array, so an array can hold several
    # segments, and each is given an even share of its cuts.
    buckets = defaultdict(list)
    for index, box in enumerate(arrays):
        for bx in range(box[0] // grid, box[2] // grid + 1):
            for by in range(box[1] // grid, box[3] // grid + 1):
                buckets[(bx, by)].append(index)
    owner = []
    for x0, y0, x1, y1 in segments:
        best = None
        for reach in (0, 1, 2):
            for x, y in ((x0, y0), (x1, y1)):
                for i in range(x // grid - reach, x // grid + reach + 1):
                    for j in range(y // grid - reach, y // grid + reach + 1):
                        for index in buckets.get((i, j), ()):
                            distance = box_distance(arrays[index], x, y)
                            if best is None or distance < best[0]:
                                best = (distance, index)
            if best is not None:
                break
        owner.append(None if best is None else best[1])
    shares = defaultdict(int)
    for index in owner:
        if index is not None:
            shares[index] += 1
    return owner, shares


def density_figures(level_data, tech, currents, scale, limit_pct, limit_scale):
    dbu = level_data["dbu"]
    results = {}
    notes = defaultdict(int)
    array_current = defaultdict(float)
    for net, rows in currents.items():
        geometry = level_data["nets"][net]
        notes["pin polygons taken as their bounding box"] += geometry.polygons
        wires = []
        vias = defaultdict(list)
        for row in rows:
            l0, x0, y0, l1, x1, y1, current = row
            if l0 == l1:
                wires.append(row)
            else:
                if (l0, l1) not in tech.cut_between:
                    raise InputError(f"{net}: no cut layer between {l0} and {l1}")
                vias[tech.cut_between[(l0, l1)]].append(row)

        # wires
        cap = round(50 * dbu)
        for l0, x0, y0, l1, x1, y1, current in wires:
            if l0 not in tech.limit:
                raise InputError(f"{l0} has no DCCURRENTDENSITY in the technology LEF")
            diagonal = x0 != x1 and y0 != y1
            if diagonal:
                notes["diagonal, narrower cross-section taken"] += 1
            widths = []
            index = geometry.layers.get(l0)
            for t in (0.25, 0.5, 0.75):
                x = round(x0 + (x1 - x0) * t)
                y = round(y0 + (y1 - y0) * t)
                if diagonal:
                    found = [w for w in (index.extent(x, y, True, cap), index.extent(x, y, False, cap)) if w > 0]
                    width = min(found) if found else 0
                else:
                    width = index.extent(x, y, x0 != x1, cap)
                if width > 0:
                    widths.append(width)
            if widths:
                width_um = min(widths) / dbu
            else:
                width_um = tech.min_width[l0]
                notes[f"fallback {l0}"] += 1
                if abs(current) > 0:
                    notes["fallback with current"] += 1
            limit_ma = tech.wire_limit_ma(l0, width_um) * limit_scale
            percent = 100.0 * abs(current) * 1e3 * scale / limit_ma
            record(results, l0, net, percent, current, f"{width_um:.2f} um", (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu, limit_pct)

        # vias
        for cut_layer, rows_on_layer in vias.items():
            if cut_layer not in tech.limit:
                raise InputError(f"{cut_layer} has no DCCURRENTDENSITY in the technology LEF")
            arrays = geometry.arrays.get(cut_layer, [])
            ends = [(r[1], r[2], r[4], r[5]) for r in rows_on_layer]
            owner, shares = assign_arrays(ends, arrays, round(5 * dbu))
            for row, index in zip(rows_on_layer, owner):
                if index is None:
                    cuts = 1.0
                    area = tech.min_width.get(cut_layer, 0.0) ** 2
                    notes[f"no via array found, one cut taken: {cut_layer}"] += 1
                    if abs(row[6]) > 0:
                        notes["no via array found, with current"] += 1
                else:
                    cuts = arrays[index][4] / shares[index]
                    area = arrays[index][5] / dbu / dbu
                    array_current[(net, cut_layer, index)] += abs(row[6])
                limit_ma = tech.cut_limit_ma(cut_layer, area) * limit_scale
                percent = 100.0 * abs(row[6]) * 1e3 * scale / cuts / limit_ma
                record(results, cut_layer, net, percent, row[6], f"{cuts:.1f} cuts",
                       (row[1] + row[4]) / 2 / dbu, (row[2] + row[5]) / 2 / dbu, limit_pct)
    return results, notes, array_current


def record(results, layer, net, percent, current, size, x, y, limit_pct):
    entry = results.setdefault(layer, {"worst": None, "over": 0, "count": 0})
    entry["count"] += 1
    if percent > limit_pct:
        entry["over"] += 1
    if entry["worst"] is None or percent > entry["worst"][0]:
        entry["worst"] = (percent, net, current, size, x, y)


# ---------------------------------------------------------------- taps and drop
def tap_currents(level_data, currents):
    taps = {}
    for net, rows in currents.items():
        geometry = level_data["nets"][net]
        pins = geometry.pins
        order = {name: position for position, name in enumerate(level_data["routing"])}
        highest = max(order[layer] for _, layer, _ in pins)
        groups = []
        for name, layer, rect in pins:
            if order[layer] != highest:
                continue
            joined = [g for g in groups if g["name"] == name and any(overlaps(rect, other) for other in g["rects"])]
            group = {"name": name, "layer": layer, "rects": [rect]}
            for other in joined:
                group["rects"].extend(other["rects"])
                groups.remove(other)
            groups.append(group)
        for group in groups:
            group["current"] = 0.0
            xs = [r[0] for r in group["rects"]] + [r[2] for r in group["rects"]]
            ys = [r[1] for r in group["rects"]] + [r[3] for r in group["rects"]]
            group["box"] = (min(xs), min(ys), max(xs), max(ys))
        pin_layers = {group["layer"] for group in groups}
        for l0, x0, y0, l1, x1, y1, current in rows:
            if l0 not in pin_layers and l1 not in pin_layers:
                continue
            inside0 = find_group(groups, l0, x0, y0)
            inside1 = find_group(groups, l1, x1, y1)
            if inside0 is inside1:
                continue
            if inside0 is not None:
                inside0["current"] += abs(current)
            if inside1 is not None:
                inside1["current"] += abs(current)
        taps[net] = groups
    return taps


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def find_group(groups, layer, x, y):
    for group in groups:
        if group["layer"] != layer:
            continue
        box = group["box"]
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            continue
        for r in group["rects"]:
            if r[0] <= x <= r[2] and r[1] <= y <= r[3]:
                return group
    return None


def read_supply(path):
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(":")
                if len(words) == 2 and words[0].strip() == "Supply voltage":
                    value = float(words[1].split()[0])
                    if value > 0:
                        return value
    raise InputError(f"no supply voltage in {path}; give --supply")


def drop_figures(voltages, supply, scale):
    figures = {}
    for net, rows in voltages.items():
        if net == "VSS":
            worst = max(rows, key=lambda r: r[4])
            drop = worst[4]
            least = min(r[4] for r in rows)
        else:
            worst = min(rows, key=lambda r: r[4])
            drop = supply - worst[4]
            least = supply - max(r[4] for r in rows)
        figures[net] = {
            "drop_mv": drop * 1e3,
            "least_mv": least * 1e3,
            "pct": 100.0 * drop / supply,
            "pct_scaled": 100.0 * drop * scale / supply,
            "where": f"{worst[0]}/{worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})",
        }
    return figures


# ---------------------------------------------------------------- spine
def spine_box(level_data):
    # The top has rows only in the spine, so their bounding box is the spine.
    rows = level_data["rows"]
    if not rows:
        raise InputError(f"{level_data['def']}: no rows, so no spine")
    lows = sorted({int(words[4]) for words in rows})
    steps = [b - a for a, b in zip(lows, lows[1:]) if b > a]
    if not steps:
        raise InputError(f"{level_data['def']}: a single row gives no row height")
    x0 = min(int(words[3]) for words in rows)
    x1 = max(int(words[3]) + int(words[7]) * int(words[11]) for words in rows)
    return (x0, lows[0], x1, lows[-1] + min(steps))


def grid_lines(level_data, keyword, axis, layer=None):
    # TRACKS Y start DO count STEP step LAYER name, or GCELLGRID Y start DO count STEP step
    for words in level_data[keyword]:
        if words[1] != axis or (layer is not None and layer not in words):
            continue
        start, count, step = int(words[2]), int(words[4]), int(words[6])
        return [start + i * step for i in range(count)]
    raise InputError(f"{level_data['def']}: no {axis} {keyword}{' on ' + layer if layer else ''}")


def metal5_wires(level_data):
    # Horizontal Metal5 segments of the signal nets, as (x0, y, x1).
    wires = []
    for line in level_data["metal5"]:
        tokens = line.replace("(", " ( ").replace(")", " ) ").split()
        for position, token in enumerate(tokens[1:], start=1):
            if token != "Metal5" or tokens[position - 1] not in ("ROUTED", "NEW", "FIXED"):
                continue
            start = position + 1
            if start < len(tokens) and tokens[start] != "(":
                start += 1
            try:
                p0, _, after = parse_point(tokens, start, (0, 0))
                if after >= len(tokens) or tokens[after] != "(":
                    continue
                p1, _, _ = parse_point(tokens, after, p0)
            except (ValueError, IndexError, InputError):
                raise InputError(f"cannot parse the Metal5 wire in: {line}")
            if p0[1] == p1[1] and p0[0] != p1[0]:
                wires.append((min(p0[0], p1[0]), p0[1], max(p0[0], p1[0])))
    return wires


def spine_stacks(level_data, tech, array_current, scale, limit_scale, spine):
    # A via stack is the set of arrays from Via1 up to TopVia1 that share one
    # centre. A layer's current is the sum of its array's segment currents,
    # shared evenly over the array's cuts.
    stack_layers = [tech.cut_between[(a, b)] for a, b in zip(tech.routing, tech.routing[1:])
                    if (a, b) in tech.cut_between][:5]
    dbu = level_data["dbu"]
    stacks = []
    for net in ("VDD", "VSS"):
        arrays = level_data["nets"][net].arrays
        centres = {}
        for layer in stack_layers:
            for index, box in enumerate(arrays.get(layer, ())):
                x = (box[0] + box[2]) // 2
                y = (box[1] + box[3]) // 2
                if not (spine[0] <= x <= spine[2] and spine[1] <= y <= spine[3]):
                    continue
                key = (round(x / (0.1 * dbu)), round(y / (0.1 * dbu)))
                stack = centres.setdefault(key, {"net": net, "x": x / dbu, "y": y / dbu, "layers": defaultdict(list)})
                stack["layers"][layer].append((box, index))
        for stack in centres.values():
            if len(stack["layers"]) != len(stack_layers):
                continue
            # Two grids can place a via on the same cuts, so the arrays of one
            # layer add their currents and keep the larger cut count.
            stack["per_cut"] = {}
            for layer in stack_layers:
                found = stack["layers"][layer]
                current_ma = sum(array_current.get((net, layer, index), 0.0) for _, index in found) * scale * 1e3
                cuts = max(box[4] for box, _ in found)
                limit_ma = tech.cut_limit_ma(layer, found[0][0][5] / dbu / dbu) * limit_scale
                stack["per_cut"][layer] = (current_ma / cuts, 100.0 * current_ma / cuts / limit_ma, cuts)
            first = stack["per_cut"][stack_layers[0]]
            stack["current_ma"] = first[0] * first[2]
            stack["worst"] = max(share for _, share, _ in stack["per_cut"].values())
            stacks.append(stack)
    return stack_layers, stacks


def spine_metal5(level_data, tech, spine):
    # Routed Metal5 of the signal nets against the spine's Metal5 tracks. In
    # each gcell the demand is the wires that cross its centre line and the
    # supply is the tracks there that no supply shape covers.
    dbu = level_data["dbu"]
    tracks = [y for y in grid_lines(level_data, "tracks", "Y", "Metal5") if spine[1] <= y <= spine[3]]
    if not tracks:
        raise InputError("no Metal5 tracks in the spine")
    columns = grid_lines(level_data, "gcells", "X")
    bands = grid_lines(level_data, "gcells", "Y")
    wires = [w for w in metal5_wires(level_data) if spine[1] <= w[1] <= spine[3]]
    if not wires:
        raise InputError(f"{level_data['def']}: no Metal5 signal wires in the spine")
    keepout = round((tech.min_width["Metal5"] / 2 + tech.spacing.get("Metal5", 0.0)) * dbu)
    supply = [rect for net in ("VDD", "VSS") for rect in level_data["nets"][net].layers["Metal5"].rects
              if rect[3] + keepout > spine[1] and rect[1] - keepout < spine[3]]

    routed = sum(min(w[2], spine[2]) - max(w[0], spine[0]) for w in wires if w[2] > spine[0] and w[0] < spine[2])
    by_start = sorted(wires)
    gcells = []
    worst_column = None
    for left, right in zip(columns, columns[1:]):
        x = (left + right) // 2
        if not spine[0] <= x <= spine[2]:
            continue
        crossing = [w[1] for w in by_start[:bisect.bisect_right(by_start, (x, math.inf, math.inf))] if w[2] >= x]
        covered = set()
        for rect in supply:
            if rect[0] <= x <= rect[2]:
                low = bisect.bisect_right(tracks, rect[1] - keepout)
                high = bisect.bisect_left(tracks, rect[3] + keepout)
                covered.update(range(low, high))
        free = [y for position, y in enumerate(tracks) if position not in covered]
        if worst_column is None or len(crossing) / max(len(free), 1) > worst_column[1] / max(worst_column[2], 1):
            worst_column = (x, len(crossing), len(free))
        for low, high in zip(bands, bands[1:]):
            if high <= spine[1] or low >= spine[3]:
                continue
            demand = sum(1 for y in crossing if low <= y < high)
            capacity = sum(1 for y in free if low <= y < high)
            gcells.append((demand, capacity, x, (low + high) // 2))
    full = sum(1 for demand, capacity, _, _ in gcells if demand > 0 and demand >= capacity)
    worst_gcell = max(gcells, key=lambda g: (g[0] / g[1] if g[1] else (math.inf if g[0] else 0.0), g[0]))
    return {"tracks": len(tracks), "width_um": (spine[2] - spine[0]) / dbu, "height_um": (spine[3] - spine[1]) / dbu,
            "routed_um": routed / dbu, "usage_pct": 100.0 * routed / ((spine[2] - spine[0]) * len(tracks)),
            "column": worst_column, "gcell": worst_gcell, "gcells": len(gcells), "full": full}


# ---------------------------------------------------------------- report
def rule(title):
    return ["", f"{title}", "=" * len(title), ""]


def spine_report(level_data, tech, array_current, taps, args, lines, failures):
    dbu = level_data["dbu"]
    spine = spine_box(level_data)
    layers, stacks = spine_stacks(level_data, tech, array_current, args.scale, args.limit_scale, spine)
    if not stacks:
        failures.append("lsf_top: no via stacks found in the spine")
        return
    lines.append(f"Spine ({spine[0] / dbu:.2f}, {spine[1] / dbu:.2f}) to ({spine[2] / dbu:.2f}, {spine[3] / dbu:.2f}) um, "
                 f"the rows' bounding box")
    lines.append("")
    counts = {net: sum(1 for stack in stacks if stack["net"] == net) for net in ("VDD", "VSS")}
    lines.append(f"Via stacks from the rails to {tech.routing[len(layers)]}, {counts['VDD']} on VDD and {counts['VSS']} on VSS,")
    lines.append("current per cut at the scaled power and its share of the DC limit, heaviest first:")
    lines.append("")
    header = f"  {'Net':<4} {'Centre (um)':>20} {'Stack':>9}" + "".join(f" {layer:>19}" for layer in layers)
    lines.append(header)

    def stack_line(stack, label=""):
        centre = f"({stack['x']:.1f}, {stack['y']:.1f})"
        text = f"  {stack['net']:<4} {centre:>20} {stack['current_ma']:6.3f} mA"
        for layer in layers:
            per_cut, share, cuts = stack["per_cut"][layer]
            text += f" {per_cut:7.4f} {share:5.1f}% {cuts:3d}"
        return text + label

    for stack in sorted(stacks, key=lambda s: -s["worst"])[:5]:
        lines.append(stack_line(stack))
    lines.append("")
    lines.append("Heaviest stack of each tap's net within 200 um of the tap's x:")
    lines.append("")
    lines.append(header + "  Tap")
    for net in ("VDD", "VSS"):
        for group in sorted(taps[net], key=lambda g: g["name"]):
            centre = (group["box"][0] + group["box"][2]) / 2 / dbu
            near = [stack for stack in stacks if stack["net"] == net and abs(stack["x"] - centre) <= 200.0]
            if near:
                lines.append(stack_line(max(near, key=lambda s: s["worst"]), f"  {group['name']}"))
    lines.append("")
    lines.append("A stack's current is what its rails send up through Via1. Each cut layer gives")
    lines.append("mA per cut, the share of its DC limit, and the cuts of the array.")
    worst = max(stacks, key=lambda s: s["worst"])
    if worst["worst"] > args.limit_pct:
        failures.append(f"lsf_top: spine via stack at ({worst['x']:.1f}, {worst['y']:.1f}) over {args.limit_pct:g}% of the DC limit")

    metal5 = spine_metal5(level_data, tech, spine)
    x, demand, free = metal5["column"]
    g_demand, g_capacity, g_x, g_y = metal5["gcell"]
    lines.append("")
    lines.append("Metal5 in the spine, signal wires as routed:")
    lines.append("")
    lines.append(f"  Tracks across the spine          {metal5['tracks']} ({metal5['height_um']:.2f} um)")
    lines.append(f"  Routed length                    {metal5['routed_um']:.0f} um")
    lines.append(f"  Usage of the track length        {metal5['usage_pct']:.1f}%")
    lines.append(f"  Fullest gcell column             {demand} wires on {free} free tracks at x = {x / dbu:.1f} um")
    lines.append(f"  Fullest gcell                    {g_demand} wires on {g_capacity} free tracks at ({g_x / dbu:.1f}, {g_y / dbu:.1f}) um")
    lines.append(f"  Gcells at or over capacity       {metal5['full']} of {metal5['gcells']}")
    lines.append("")
    lines.append("Free tracks are those that no supply shape on Metal5 covers, spacing included.")
    lines.append("")



def main():
    parser = argparse.ArgumentParser(description="Current density, tap currents and static drop of the supply grid.")
    parser.add_argument("--part", help="sign-off folder of the partition")
    parser.add_argument("--top", help="sign-off folder of the top")
    parser.add_argument("--part-def", help="partition DEF (default: FOLDER/layout/final.def)")
    parser.add_argument("--top-def", help="top DEF (default: FOLDER/layout/final.def)")
    parser.add_argument("--part-lef", nargs="*", default=[], help="cell and macro LEFs of the partition")
    parser.add_argument("--top-lef", nargs="*", default=[], help="cell and macro LEFs of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="power factor over the workload")
    parser.add_argument("--limit-pct", type=float, default=70.0, help="allowed share of the DC limit")
    parser.add_argument("--drop-pct", type=float, default=2.0, help="allowed drop per rail over both levels")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="factor on the DC limits")
    parser.add_argument("--supply", type=float, help="supply in volts (default: as the analysis of VDD states it)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        run(args, lines, failures)
    except (InputError, OSError, KeyError, IndexError, ValueError) as error:
        failures.append(f"cannot run: {error}")

    verdict = "PASS" if not failures else "FAIL: " + "; ".join(failures)
    lines.append("")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    out_dir = os.path.dirname(args.out)
    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if not failures else 1


def run(args, lines, failures):
    tech = Tech(args.tech_lef)
    lines.append(f"Supply grid figures at {args.scale:g} times the workload power")
    lines.append("")
    lines.append(f"Technology LEF: {args.tech_lef}")
    lines.append(f"Allowed: {args.limit_pct:g}% of the DC limit, {args.drop_pct:g}% drop per rail over both levels")
    if args.limit_scale != 1.0:
        lines.append(f"DC limits multiplied by {args.limit_scale:g}")

    levels = []
    for level, folder, def_path, lefs in (("lsf_part", args.part, args.part_def, args.part_lef),
                                          ("lsf_top", args.top, args.top_def, args.top_lef)):
        if not folder:
            failures.append(f"no sign-off folder given for {level}")
            continue
        levels.append((level, folder, def_path or os.path.join(folder, "layout", "final.def"), lefs))

    drops = {}
    for level, folder, def_path, lefs in levels:
        ir = os.path.join(folder, "ir")
        currents = {}
        voltages = {}
        level_data = load_level(def_path, tech, lefs)
        for net in ("VDD", "VSS"):
            currents[net] = read_currents(os.path.join(ir, f"{net}.current.csv"), level_data["dbu"])
            voltages[net] = read_voltages(os.path.join(ir, f"{net}.voltage.csv"))

        supply = args.supply if args.supply is not None else read_supply(os.path.join(ir, "VDD.log"))
        results, notes, array_current = density_figures(level_data, tech, currents, args.scale, args.limit_pct, args.limit_scale)
        taps = tap_currents(level_data, currents)
        drop = drop_figures(voltages, supply, args.scale)
        drops[level] = drop

        lines.extend(rule(f"{level}"))
        lines.append(f"Sign-off folder {folder}, DEF {def_path}")
        lines.append(f"Supply {supply:.2f} V, as the analysis of VDD states it"
                     if args.supply is None else f"Supply {supply:.2f} V, given")
        lines.append("")
        lines.append("Current density, worst segment of each layer at the scaled power:")
        lines.append("")
        lines.append(f"  {'Layer':<10} {'Limit':<12} {'Worst':>8} {'Net':<4} {'Current':>10} {'Size':>12} "
                     f"{'Where (um)':>22} {'Over':>6} {'Segments':>9}")
        for layer in tech.order:
            if layer not in results:
                continue
            entry = results[layer]
            percent, net, current, size, x, y = entry["worst"]
            lines.append(f"  {layer:<10} {tech.describe_limit(layer):<12} {percent:7.1f}% {net:<4} "
                         f"{abs(current) * 1e3 * args.scale:7.3f} mA {size:>12} {f'({x:.1f}, {y:.1f})':>22} "
                         f"{entry['over']:>6} {entry['count']:>9}")
            if entry["over"]:
                failures.append(f"{level} {layer}: {entry['over']} segments over {args.limit_pct:g}% of the DC limit")
        lines.append("")
        lines.append("Currents are the analysis' segment currents times the power factor. A wire's")
        lines.append("width is the cross-section, at a quarter, half and three quarters of its length,")
        lines.append("of the net's shapes in the DEF (special wires, via enclosures, pin shapes), the")
        lines.append("narrowest of the three, up to 50 um. A via segment belongs to the via array")
        lines.append("nearest to one of its ends and takes an even share of that array's cuts.")
        lines.append("Cut-layer limits are read per cut, as the kit states them. Over counts the")
        lines.append("segments above the allowed share.")
        note_lines = []
        for key in sorted(notes):
            if notes[key]:
                note_lines.append(f"  {key}: {notes[key]}")
        if note_lines:
            lines.append("")
            lines.append("Segments taken with an assumption (fallback: no shape found, so the layer's")
            lines.append("minimum width is taken):")
            lines.extend(note_lines)
        if notes.get("fallback with current"):
            failures.append(f"{level}: {notes['fallback with current']} wire segments carry current on no known shape")
        if notes.get("no via array found, with current"):
            failures.append(f"{level}: {notes['no via array found, with current']} via segments carry current in no known via")

        lines.append("")
        lines.append("Supply taps, current into the grid (segments leaving each pin shape):")
        lines.append("")
        totals = {}
        for net in ("VDD", "VSS"):
            groups = taps[net]
            totals[net] = sum(g["current"] for g in groups)
            if len(groups) <= 12:
                lines.append(f"  {'Pin':<16} {'Layer':<10} {'Centre (um)':>22} {'Workload':>12} {'Scaled':>12}")
                for group in sorted(groups, key=lambda g: g["name"]):
                    box = group["box"]
                    centre = f"({(box[0] + box[2]) / 2 / level_data['dbu']:.1f}, {(box[1] + box[3]) / 2 / level_data['dbu']:.1f})"
                    lines.append(f"  {group['name']:<16} {group['layer']:<10} {centre:>22} "
                                 f"{group['current'] * 1e3:9.2f} mA {group['current'] * 1e3 * args.scale:9.2f} mA")
                    # A tap far below an even share is not joined to the grid.
                    if group["current"] < 0.1 * totals[net] / len(groups):
                        failures.append(f"{level}: tap {group['name']} carries {group['current'] * 1e3:.2f} mA, "
                                        f"under a tenth of an even share")
            else:
                largest = max(groups, key=lambda g: g["current"])
                lines.append(f"  {net}: {len(groups)} pin shapes on {largest['layer']}, largest "
                             f"{largest['current'] * 1e3:.3f} mA ({largest['current'] * 1e3 * args.scale:.3f} mA scaled)")
            lines.append(f"  {net} total {totals[net] * 1e3:.2f} mA at the workload, "
                         f"{totals[net] * 1e3 * args.scale:.2f} mA scaled")
            lines.append("")
        if max(totals.values()) <= 0:
            failures.append(f"{level}: no current found at the supply pins")
        elif abs(totals["VDD"] - totals["VSS"]) > 0.05 * max(totals.values()):
            failures.append(f"{level}: VDD and VSS pin currents differ by more than 5%")

        if level == "lsf_top":
            spine_report(level_data, tech, array_current, taps, args, lines, failures)

        lines.append("Static drop, worst instance supply pin:")
        lines.append("")
        lines.append(f"  {'Net':<4} {'Workload':>12} {'Workload %':>11} {'Scaled %':>9}  Where")
        for net in ("VDD", "VSS"):
            d = drop[net]
            lines.append(f"  {net:<4} {d['drop_mv']:9.2f} mV {d['pct']:10.3f}% {d['pct_scaled']:8.3f}%  {d['where']}")
        lines.append("")
        lines.append("Least drop of any instance supply pin at the workload. Every instance sees at")
        lines.append("least this much, so it lies in the path that all of them share from the pins:")
        lines.append("")
        for net in ("VDD", "VSS"):
            lines.append(f"  {net:<4} {drop[net]['least_mv']:9.2f} mV")

    if len(drops) == 2:
        lines.extend(rule("Drop over both levels"))
        lines.append(f"The partition's drop is added to the top's, at {args.scale:g} times the workload power:")
        lines.append("")
        lines.append(f"  {'Rail':<4} {'Top %':>8} {'Part %':>8} {'Sum %':>8} {'Allowed %':>10}")
        for net in ("VDD", "VSS"):
            top = drops["lsf_top"][net]["pct_scaled"]
            part = drops["lsf_part"][net]["pct_scaled"]
            lines.append(f"  {net:<4} {top:8.3f} {part:8.3f} {top + part:8.3f} {args.drop_pct:10.2f}")
            if top + part > args.drop_pct:
                failures.append(f"{net} drop {top + part:.3f}% over both levels, above {args.drop_pct:g}%")
    else:
        failures.append("drop over both levels not summed, since a level is missing")


if __name__ == "__main__":
    sys.exit(main())
