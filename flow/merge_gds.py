# ============================================================================
# merge_gds.py  Final GDS from the routed DEF and the cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
flavours = os.environ["VT_FLAVOURS"].split()

# The platform's macros ship no layout, so they stay as empty cells.
may_be_empty = re.compile(r"fake(ram|regfile).*")

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The layer map comes from the platform's technology. Its LEF paths count
# from the DEF's folder, so they are given here in full.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours],
    f"{platform}/lef/fakeregfile_128x64.lef",
    f"{platform}/lef/fakeram7_64x28.lef",
]

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The cells that the DEF reader built from LEF hold only pins and
# obstructions. They are emptied and filled from the library's GDS, which
# KLayout merges into them by name.
cells = [cell for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
for cell in cells:
    cell.clear()

for flavour in flavours:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

missing = [cell.name for cell in cells
           if cell.is_empty() and not may_be_empty.fullmatch(cell.name)]
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[0]}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(output, writer)
print(f"merge_gds: {output}, top cell {top.name}, {layout.cells()} cells")
