# ----------------------------------------------------------------------------
# stream.py : routed DEF merged with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lef_files = [os.path.abspath(path) for path in LEF_FILES.split()]
gds_files = [os.path.abspath(path) for path in GDS_FILES.split()]

# KLayout drops the text of sys.exit and returns 0 for it.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- routed design
# The LEF paths are given whole, since the reader counts relative ones from
# the DEF's folder and silently drops the vias when they are missed.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.abspath(DEF_FILE), options)
top = layout.top_cell()

# ---------------------------------------------------------------- cell layouts
# Each macro is a placeholder until its own GDS fills it. A cell that is
# already drawn keeps its first layout, so the kit's cells inside a hardened
# block are not drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        drawn = layout.cell(cell.name)
        if drawn is not None and not drawn.is_ghost_cell() and drawn.bbox() != cell.bbox():
            fail(f"{cell.name} differs between {os.path.basename(path)} and the cells read before it")
    layout.read(path, merge)

# The kit's libraries bring every cell along: those the design does not use
# are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ---------------------------------------------------------------- checks
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    fail("cells without a layout: " + " ".join(sorted(missing)[:20]))
if len(layout.top_cells()) != 1:
    fail("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

# Without time stamps the same database always streams to the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.path.abspath(GDS_FILE), save)
print(f"wrote {GDS_FILE}: top cell {top.name}, {layout.cells()} cells")
