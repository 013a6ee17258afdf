# ----------------------------------------------------------------------------
# fill_shapes.py : metal fill of a level as rectangles
# ----------------------------------------------------------------------------

import os
import sys
import pya


# KLayout drops the text of sys.exit and returns 0 for it.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- layers
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILLER = 22

# ---------------------------------------------------------------- layout
source = os.path.abspath(IN_GDS)
if not os.path.isfile(source):
    fail(f"{IN_GDS}: no such file")
layout = pya.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    fail("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))
top = layout.top_cell()

# The DEF counts 1000 units to the micron, and the GDS must agree.
units = int(round(1.0 / layout.dbu))
if units != 1000:
    fail(f"{IN_GDS}: {units} units a micron, the DEF has 1000")

# ---------------------------------------------------------------- growth
# A spoiled copy grows every shape by GROW um on each side.
grow = int(round(float(globals().get("GROW", "0") or "0") * units))

# ---------------------------------------------------------------- shapes
# Only the level's own top cell is read. Fill inside a placed block belongs
# to that block and is timed with it.
counts = {}
with open(os.path.abspath(OUT_FILE), "w") as stream:
    for name, number in METALS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        count = 0
        for shape in top.shapes(index).each():
            polygon = shape.polygon
            if polygon is None or not polygon.is_box():
                fail(f"{name}: fill shape at {shape.bbox()} is not a rectangle")
            box = polygon.bbox().enlarged(grow, grow)
            stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
        counts[name] = count

for name, count in counts.items():
    print(f"{name}: {count} fill shapes")
total = sum(counts.values())
print(f"wrote {OUT_FILE}: {total} fill shapes of {top.name}")
if total == 0:
    fail(f"{IN_GDS}: no metal fill in {top.name}")
