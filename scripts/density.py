#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density.py : global and local layer density of a GDS
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time

import klayout.db as db

# Layer, GDS layer, datatypes counted, global and local limits (fractions).
# Activ counts its mask datatype too. Slits are taken out of the metals.
LAYERS = [
    ("Activ",     1,   (0, 20, 22), (0.35, 0.55), (0.25, 0.65)),
    ("GatPoly",   5,   (0, 22),     (0.15, None), None),
    ("Metal1",    8,   (0, 22),     (0.35, 0.60), (0.25, 0.75)),
    ("Metal2",    10,  (0, 22),     (0.35, 0.60), (0.25, 0.75)),
    ("Metal3",    30,  (0, 22),     (0.35, 0.60), (0.25, 0.75)),
    ("Metal4",    50,  (0, 22),     (0.35, 0.60), (0.25, 0.75)),
    ("Metal5",    67,  (0, 22),     (0.35, 0.60), (0.25, 0.75)),
    ("TopMetal1", 126, (0, 22),     (0.25, 0.70), None),
    ("TopMetal2", 134, (0, 22),     (0.25, 0.70), None),
]
SLIT = 24
WINDOW = 800.0
STEP = 400.0


class InputError(Exception):
    pass


# ---------------------------------------------------------------- windows
# Windows step by half their size from the low edge, with one more flush with
# the high edge where the steps fall short of it. Areas are summed from tiles
# of a quarter window, on one grid from the low edge and one from the high.
def axis(low, high):
    length = high - low
    if length <= WINDOW:
        return length, [("low", low, 1)], [(length, "low", 0)]
    tile = STEP / 2
    count = 1 + int((length - WINDOW) // STEP + 1e-9)
    grids = [("low", low, int(-(-length // tile)))]
    spans = [(WINDOW, "low", 2 * index) for index in range(count)]
    if low + (count - 1) * STEP + WINDOW < high - 1e-6:
        grids.append(("high", high - WINDOW, 4))
        spans.append((WINDOW, "high", 0))
    return tile, grids, spans


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value


def tile_areas(layout, top, indexes, slit, origin, counts, size, threads):
    if not indexes:
        return {}
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    names = []
    for number, index in enumerate(indexes):
        processor.input(f"layer{number}", top.begin_shapes_rec(index))
        names.append(f"layer{number}")
    shapes = " + ".join(names)
    if slit is not None:
        processor.input("slit", top.begin_shapes_rec(slit))
        shapes = f"(({shapes}) - slit)"
    areas = Areas()
    processor.output("areas", areas)
    processor.tile_size(*size)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    processor.queue(f"_output(areas, to_f((({shapes}) & _tile).area))")
    processor.execute("density")
    scale = layout.dbu * layout.dbu
    return {key: value * scale for key, value in areas.values.items()}


# ---------------------------------------------------------------- measurement
def measure(layout, top, chip, names, threads):
    tile_x, grids_x, spans_x = axis(chip.left, chip.right)
    tile_y, grids_y, spans_y = axis(chip.bottom, chip.top)
    quarters = 1 if tile_x == chip.width() else int(WINDOW // tile_x)
    quarters_y = 1 if tile_y == chip.height() else int(WINDOW // tile_y)
    results = []
    for name, number, datatypes, global_limits, local_limits in LAYERS:
        if name not in names:
            continue
        indexes = [layout.find_layer(number, datatype) for datatype in datatypes]
        indexes = [index for index in indexes if index is not None]
        slit = layout.find_layer(number, SLIT)
        grids = {}
        for grid_x, origin_x, count_x in grids_x:
            for grid_y, origin_y, count_y in grids_y:
                grids[(grid_x, grid_y)] = tile_areas(layout, top, indexes, slit, (origin_x, origin_y),
                                                     (count_x, count_y), (tile_x, tile_y), threads)
        base = grids[("low", "low")]
        area = sum(base.values())
        local = []
        for width, grid_x, first_x in spans_x:
            for height, grid_y, first_y in spans_y:
                tiles = grids[(grid_x, grid_y)]
                covered = sum(tiles.get((first_x + i, first_y + j), 0.0)
                              for i in range(quarters) for j in range(quarters_y))
                box = db.DBox(0, 0, width, height)
                if grid_x == "low":
                    box = box.moved(chip.left + first_x * tile_x, 0)
                else:
                    box = box.moved(chip.right - width, 0)
                if grid_y == "low":
                    box = box.moved(0, chip.bottom + first_y * tile_y)
                else:
                    box = box.moved(0, chip.top - height)
                local.append((covered / (width * height), box))
        results.append({
            "name": name,
            "global": area / (chip.width() * chip.height()),
            "low": min(local, key=lambda item: item[0]),
            "high": max(local, key=lambda item: item[0]),
            "global_limits": global_limits,
            "local_limits": local_limits,
        })
    return results


# ---------------------------------------------------------------- judgement
def misses(result):
    found = []
    low, high = result["global_limits"]
    if low is not None and result["global"] < low:
        found.append(f"global {100 * result['global']:.2f}% under {100 * low:.0f}%")
    if high is not None and result["global"] > high:
        found.append(f"global {100 * result['global']:.2f}% over {100 * high:.0f}%")
    if result["local_limits"]:
        low, high = result["local_limits"]
        share, box = result["low"]
        if share < low:
            found.append(f"window at ({box.left:.0f}, {box.bottom:.0f}) {100 * share:.2f}% under {100 * low:.0f}%")
        share, box = result["high"]
        if share > high:
            found.append(f"window at ({box.left:.0f}, {box.bottom:.0f}) {100 * share:.2f}% over {100 * high:.0f}%")
    return found


def limits_text(limits):
    if not limits:
        return "none"
    low, high = limits
    return f"{100 * low:.0f}-{100 * high:.0f}%" if high is not None else f">= {100 * low:.0f}%"


def report(path, chip, results, judged):
    lines = [f"{path}: chip {chip.width():.2f} x {chip.height():.2f} um, "
             f"windows of {WINDOW:.0f} um at a step of {STEP:.0f} um",
             f"{'layer':<10} {'global':>8} {'limit':>8} {'window min':>11} {'window max':>11} {'limit':>8}  verdict"]
    failed = 0
    for result in results:
        found = misses(result) if result["name"] in judged else []
        verdict = "not judged" if result["name"] not in judged else ("FAIL: " + "; ".join(found) if found else "pass")
        failed += bool(found)
        local = result["local_limits"] is not None
        lines.append(f"{result['name']:<10} {100 * result['global']:7.2f}% {limits_text(result['global_limits']):>8} "
                     f"{100 * result['low'][0]:10.2f}% {100 * result['high'][0]:10.2f}% "
                     f"{limits_text(result['local_limits']) if local else 'none':>8}  {verdict}")
    lines.append(f"density: {'FAIL' if failed else 'PASS'}, {failed} of {len(judged)} judged layers out of limits")
    return lines, failed


def main():
    names = [layer[0] for layer in LAYERS]
    parser = argparse.ArgumentParser(description="Global and worst local density of each counted layer of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--judge", nargs="*", default=names, choices=names, help="layers held to the limits")
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    try:
        if not os.path.isfile(args.gds):
            raise InputError(f"{args.gds}: no such file")
        layout = db.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            raise InputError(f"{args.gds}: expected one top cell, found {len(layout.top_cells())}")
        top = layout.top_cell()
        chip = top.dbbox()
        if chip.empty() or chip.width() <= 0 or chip.height() <= 0:
            raise InputError(f"{args.gds}: empty top cell")
        results = measure(layout, top, chip, names, args.threads)
        lines, failed = report(args.gds, chip, results, args.judge)
        lines.insert(-1, f"measured in {time.time() - started:.0f} s")
    except (InputError, RuntimeError) as error:
        lines, failed = [f"density: FAIL, {error}"], 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
