#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_trunk.py : routed clock trunk layers over the log tables
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TABLE_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", TABLE + ".lef")
TRUNK = re.compile(r"^clock_(feed|west|east)_\d+$")
LOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


# ---------------------------------------------------------------- inputs
def table_size(path):
    inside = False
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            inside = words[1] == TABLE
        elif inside and len(words) >= 4 and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    raise SystemExit(f"no size of {TABLE} in {path}")


def statements(path, section):
    # Statements of one DEF section, each from its dash to its semicolon
    text = []
    inside = False
    for line in open(path):
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            break
        if inside:
            text.append(line)
    return [s.strip() for s in " ".join(text).split(";") if s.strip().startswith("-")]


def read_tables(path, size, units):
    boxes = {}
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        if words[2] != TABLE:
            continue
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        orient = words[at + 4]
        width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
        boxes[words[1]] = (x, y, x + width, y + height)
    return boxes


def wire_segments(statement, units):
    # (layer, x1, y1, x2, y2) of each straight piece of wire; vias are skipped
    segments = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        words = piece.split()
        layer = words[0]
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            x = points[-1][0] if match.group(1) == "*" else float(match.group(1)) / units
            y = points[-1][1] if match.group(2) == "*" else float(match.group(2)) / units
            points.append((x, y))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start[0], start[1], end[0], end[1]))
    return segments


def overlap(segment, box):
    _, x1, y1, x2, y2 = segment
    low_x, high_x = sorted((x1, x2))
    low_y, high_y = sorted((y1, y2))
    width = min(high_x, box[2]) - max(low_x, box[0])
    height = min(high_y, box[3]) - max(low_y, box[1])
    if width < 0 or height < 0:
        return 0.0
    return max(width, height)


# ---------------------------------------------------------------- check
def main():
    parser = argparse.ArgumentParser(description="Checks that the routed clock trunk crosses the log tables above Metal4.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build", "lsf_top", "6_final.def"))
    args = parser.parse_args()

    units = 1000.0
    for line in open(args.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            break
    tables = read_tables(args.def_path, table_size(TABLE_LEF), units)

    failures = []
    nets = 0
    print(f"{'net':<16} {'wire um':>9} {'Metal5+ um':>11} {'over tables':>12} {'low over tables':>16}")
    for statement in statements(args.def_path, "NETS"):
        name = statement.split()[1]
        if not TRUNK.match(name):
            continue
        nets += 1
        segments = wire_segments(statement, units)
        total = sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for s in segments)
        high = sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for s in segments if s[0] not in LOW_LAYERS)
        crossing = sum(overlap(s, box) for s in segments for box in tables.values())
        low = sum(overlap(s, box) for s in segments if s[0] in LOW_LAYERS for box in tables.values())
        print(f"{name:<16} {total:9.1f} {high:11.1f} {crossing:12.1f} {low:16.1f}")
        if not segments:
            failures.append(f"{name} has no routed wire")
        if low > 0:
            failures.append(f"{name} crosses a log table on Metal4 or below for {low:.1f} um")

    if len(tables) != 4:
        failures.append(f"{len(tables)} log tables found, 4 planned")
    if nets == 0:
        failures.append("no clock trunk net found")
    for failure in failures:
        print("FAIL  " + failure)
    print(f"clock trunk: {'FAIL' if failures else 'PASS'} ({nets} nets, {len(tables)} log tables)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
