#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_figures.py : utilization and channel widths of both levels
# ----------------------------------------------------------------------------

import argparse
import os
import sys

from check_floorplan import ROOT, box_of, level_sizes, read_def, read_settings, split_components, utilization

MAX_PARTITION_CHANNEL = 50.0
STAGES = [("sized", "3_scan"), ("placed", "4_place"), ("final", "6_final")]


# ---------------------------------------------------------------- geometry
def gap(low, high):
    # Free space between two intervals, negative where they overlap
    return max(low[0], high[0]) - min(low[1], high[1])


def x_span(box):
    return (box[0], box[2])


def y_span(box):
    return (box[1], box[3])


def row_boxes(design):
    heights = sorted({y for _, y, _ in design["rows"]})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    return [(x, y, x + width, y + height) for x, y, width in design["rows"]]


# ---------------------------------------------------------------- channels
def top_channels(design, settings, sizes):
    macros, _ = split_components(design, sizes)
    parts = {n: box_of(c, sizes) for n, c in macros.items() if c[0] == settings["part_master"]}
    tables = {n: box_of(c, sizes) for n, c in macros.items() if c[0] == settings["table_master"]}
    rows = row_boxes(design)
    channels = []

    # Partition pairs side by side and across the spine
    names = sorted(parts)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = parts[first], parts[second]
            if gap(y_span(a), y_span(b)) < 0:
                channels.append(("between partitions", f"{first} to {second}", gap(x_span(a), x_span(b))))
            elif gap(x_span(a), x_span(b)) < 0:
                channels.append(("across the spine", f"{first} to {second}", gap(y_span(a), y_span(b))))

    # Each partition's spine edge to the nearest spine row beside it
    for name in names:
        box = parts[name]
        beside = [r for r in rows if gap(x_span(box), x_span(r)) < 0]
        nearest = min(gap(y_span(box), y_span(r)) for r in beside)
        channels.append(("partition to spine rows", name, nearest))

    # Each log table to the partition edge that it faces
    for table in sorted(tables):
        box = tables[table]
        facing = [(gap(y_span(box), y_span(p)), n) for n, p in parts.items() if gap(x_span(box), x_span(p)) < 0]
        width, name = min(facing)
        channels.append(("table to partition", f"{table} to {name}", width))
    return channels


def part_channels(design, settings, sizes):
    macros, _ = split_components(design, sizes)
    banks = sorted((box_of(c, sizes) for c in macros.values() if c[0] == settings["bank_master"]), key=lambda b: b[1])
    return [("between banks", f"bank {index} to {index + 1}", gap(y_span(low), y_span(high)))
            for index, (low, high) in enumerate(zip(banks, banks[1:]))]


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description="Utilization and channel widths of the partition and the top.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder holding both levels")
    parser.add_argument("--out", help="file for the table (default: print only)")
    args = parser.parse_args()

    sizes = level_sizes(args.build)
    settings = {level: read_settings(os.path.join(ROOT, "flow", level, "setup.tcl")) for level in ("lsf_part", "lsf_top")}
    lines = []
    failures = []

    lines.append("Utilization is cell area over the rows beside macros, halos and channels.")
    lines.append(f"{'Level':<9} {'Stage':<7} {'Cell area':>12} {'Free rows':>12} {'Utilization':>11}")
    finals = {}
    for level in ("lsf_part", "lsf_top"):
        for label, stage in STAGES:
            path = os.path.join(args.build, level, f"{stage}.def")
            if not os.path.exists(path):
                lines.append(f"{level:<9} {label:<7} missing {path}")
                failures.append(f"{level} {stage}.def missing")
                continue
            design = read_def(path)
            cell_area, free_area, used = utilization(level, design, settings[level], sizes)
            lines.append(f"{level:<9} {label:<7} {cell_area:>12,.0f} {free_area:>12,.0f} {used:>10.1%}")
            if stage == "6_final":
                finals[level] = design
    target = settings["lsf_part"]["utilization"]
    lines.append(f"The partition is sized at {target:.0%} with its scan flops; the top's limit is its placement density.")

    lines.append("")
    lines.append("Channel widths in um from the final layouts.")
    lines.append(f"{'Channel':<24} {'Between':<52} {'Width':>8}")
    channels = []
    if "lsf_top" in finals:
        channels += top_channels(finals["lsf_top"], settings["lsf_top"], sizes)
    if "lsf_part" in finals:
        channels += part_channels(finals["lsf_part"], settings["lsf_part"], sizes)
    for kind, between, width in channels:
        lines.append(f"{kind:<24} {between:<52} {width:>8.2f}")
    side_by_side = [width for kind, _, width in channels if kind == "between partitions"]
    if not side_by_side:
        failures.append("no channel between partitions found")
    for width in side_by_side:
        if width > MAX_PARTITION_CHANNEL:
            failures.append(f"channel between partitions {width:.2f} um, at most {MAX_PARTITION_CHANNEL:.0f}")

    lines.append("")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"floorplan figures: {verdict}" + (" (" + "; ".join(failures) + ")" if failures else
                 f" (channels between partitions at most {MAX_PARTITION_CHANNEL:.0f} um)"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
