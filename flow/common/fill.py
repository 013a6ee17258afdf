# ----------------------------------------------------------------------------
# fill.py : density fill of a streamed level in its top cell
# ----------------------------------------------------------------------------

import os
import sys
import time
import pya

# KLayout drops the text of sys.exit and returns 0 for it.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- fill shapes
# Sizes in um, every figure a multiple of the 5 nm grid. Each layer is filled
# with its first pattern, then what is left with its second, at the first
# pattern's gap. The space is kept to drawn shapes of the same layer (for
# Activ, to every cell outline), to the die edge and to whatever is kept out.
FILL = {
    #  name         layer  first box, pitch               second box, pitch             space
    "Activ":      (1,    ((4.50, 4.50), (5.00, 5.00)),   ((2.00, 2.00), (2.50, 2.50)),  1.10),
    "Metal1":     (8,    ((4.00, 2.40), (4.43, 2.83)),   ((1.00, 1.00), (1.43, 1.43)),  0.43),
    "Metal2":     (10,   ((1.00, 4.00), (1.43, 4.43)),   ((1.00, 1.00), (1.43, 1.43)),  0.43),
    "Metal3":     (30,   ((4.00, 1.00), (4.43, 1.43)),   ((1.00, 1.00), (1.43, 1.43)),  0.43),
    "Metal4":     (50,   ((1.00, 4.00), (1.43, 4.43)),   ((1.00, 1.00), (1.43, 1.43)),  0.43),
    "Metal5":     (67,   ((4.00, 1.00), (4.43, 1.43)),   ((1.00, 1.00), (1.43, 1.43)),  0.43),
    "TopMetal1":  (126,  ((7.00, 7.00), (10.20, 10.20)), ((5.00, 5.00), (8.20, 8.20)),  3.20),
    "TopMetal2":  (134,  ((7.00, 7.00), (10.20, 10.20)), ((5.00, 5.00), (8.20, 8.20)),  3.20),
}
FILLER = 22
DRAWN = (0, 2)
GRID = 0.005

# GatPoly fill sits inside every Activ square, clear of its edges, so that no
# GatPoly edge crosses Activ and the end-cap rule has nothing to measure. The
# margin is that of the first and of the second pattern.
GATPOLY = (5, (1.00, 0.50))

TILE = 100.0
threads = int(os.environ.get("THREADS", "4"))


# ---------------------------------------------------------------- layout
source = os.path.abspath(IN_GDS)
if not os.path.isfile(source):
    fail(f"{IN_GDS}: no such file")
layout = pya.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    fail("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()

layers = FILL_LAYERS.split()
unknown = [name for name in layers if name not in FILL]
if unknown:
    fail("no fill rule for " + " ".join(unknown))


def microns(value):
    return int(round(value / dbu))


# ---------------------------------------------------------------- keep-outs
# A macro keeps out each layer that it draws, with its own margin, and a block
# each layer that it draws, so that a level fills over them only the layers
# left free (Metal5 and TopMetal1 over the SRAMs, TopMetal2 over the
# partitions).
margins = {}
for entry in MACROS.split():
    name, margin = entry.split(":")
    margins[name] = float(margin)
blocks = set(BLOCKS.split())
for name in list(margins) + list(blocks):
    if layout.cell(name) is None:
        fail(f"{name}: no such cell in {IN_GDS}")

outlines = pya.Region()
kept_out = {}
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    box = instance.bbox()
    outlines.insert(box)
    if cell.name in margins or cell.name in blocks:
        kept_out.setdefault(cell.name, []).append(box)
outlines.merge()


def draws(cell_name, number):
    cell = layout.cell(cell_name)
    for datatype in DRAWN + (FILLER,):
        index = layout.find_layer(number, datatype)
        if index is not None and not cell.bbox_per_layer(index).empty():
            return True
    return False


def owners(number):
    return [name for name in kept_out if draws(name, number)]


def keep_in(name):
    number, _, _, space = FILL[name]
    region = pya.Region(die.enlarged(-microns(space), -microns(space)))
    for owner in owners(number):
        margin = microns(margins.get(owner, space))
        region -= pya.Region([box.enlarged(margin, margin) for box in kept_out[owner]])
    return region


# ---------------------------------------------------------------- free area
# Each tile yields its own free area, drawn shapes sized by the space taken
# out, and shrunk by half the fill gap at its edges so that fill from two
# tiles can't come closer than the gap. Cells that are kept out whole are not
# read.
def fill_gap(pattern):
    box, pitch = pattern
    return min(pitch[0] - box[0], pitch[1] - box[1])


def free_area(name, region):
    number, first, _, space = FILL[name]
    gap = fill_gap(first)
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_border(space + 1.0, space + 1.0)
    processor.frame = pya.DBox(die.to_dtype(dbu))
    processor.input("keep", region)
    processor.var("space", microns(space))
    processor.var("edge", microns(gap / 2) + microns(GRID))
    names = []
    for datatype in DRAWN:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        for owner in owners(number):
            shapes.unselect_cells(owner)
        processor.input(f"drawn{datatype}", shapes)
        names.append(f"drawn{datatype}")
    free = pya.Region()
    processor.output("free", free)
    inside = "(_tile.sized(-edge) & keep)"
    if names:
        blocked = "(" + " + ".join(names) + ").sized(space)"
        processor.queue(f"_output(free, {inside} - {blocked}, false)")
    else:
        processor.queue(f"_output(free, {inside}, false)")
    processor.execute(f"free area of {name}")
    return free


# ---------------------------------------------------------------- placement
# Fill goes into a scratch cell first and is then copied as plain shapes into
# the top cell. The pattern is aligned to each free polygon on its own, and a
# second round aligns it again to what the first round left, which finds the
# narrow channels between wires that one alignment misses.
ROUNDS = 2


def place(name, free):
    number, first, second, space = FILL[name]
    scratch = pya.Layout()
    scratch.dbu = dbu
    canvas = scratch.create_cell("canvas")
    filler = scratch.layer(number, FILLER)
    gap = microns(fill_gap(first))
    for step, (box, pitch) in enumerate((first, second)):
        pattern = scratch.create_cell(f"pattern{step}")
        shape = pya.Box(0, 0, microns(box[0]), microns(box[1]))
        pattern.shapes(filler).insert(shape)
        if name == "Activ":
            margin = microns(GATPOLY[1][step])
            pattern.shapes(scratch.layer(GATPOLY[0], FILLER)).insert(shape.enlarged(-margin, -margin))
        for _ in range(ROUNDS):
            canvas.fill_region(free, pattern.cell_index(), shape,
                               pya.Vector(microns(pitch[0]), 0), pya.Vector(0, microns(pitch[1])),
                               None, None, pya.Vector(), None)
            free -= pya.Region(canvas.begin_shapes_rec(filler)).sized(gap)
    canvas.flatten(-1, True)

    # The pattern's origin in each polygon can fall off the drawing grid.
    # Snapping moves a shape by at most half a grid step and keeps its size,
    # which the spaces above allow for.
    shapes = {}
    for index in scratch.layer_indexes():
        info = scratch.get_info(index)
        shapes[info.layer] = pya.Region(canvas.shapes(index)).snapped(microns(GRID), microns(GRID))

    # Two free polygons can meet at a corner, and their fill then comes
    # closer than the gap. Both shapes of such a pair are dropped.
    close = shapes[number].space_check(gap - microns(GRID)).polygons()
    dropped = shapes[number].interacting(close)
    for layer_number in shapes:
        shapes[layer_number] = shapes[layer_number].not_interacting(dropped)

    counts = {}
    for layer_number, region in shapes.items():
        top.shapes(layout.layer(layer_number, FILLER)).insert(region)
        counts[layer_number] = (region.count(), region.area() * dbu * dbu, dropped.count())
    return counts


started = time.time()
for name in layers:
    begun = time.time()
    number = FILL[name][0]
    region = keep_in(name)
    if name == "Activ":
        region -= outlines.sized(microns(FILL[name][3]))
        free = region & pya.Region([pya.Box(die)])
    else:
        free = free_area(name, region)
    counts = place(name, free)
    shapes, area, dropped = counts[number]
    extra = f", GatPoly {counts[GATPOLY[0]][1] / 1e6:.4f} mm2" if name == "Activ" else ""
    print(f"{name}: {shapes} shapes, {area / 1e6:.4f} mm2{extra}, {dropped} dropped, {time.time() - begun:.0f} s")

# ---------------------------------------------------------------- output
if len(layout.top_cells()) != 1:
    fail("fill left more than one top cell")
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.path.abspath(OUT_GDS), save)
print(f"wrote {OUT_GDS}: fill of {' '.join(layers)} in {top.name}, {time.time() - started:.0f} s")
