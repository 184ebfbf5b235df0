# ============================================================================
# gds_layers.py  Layers that differ between two GDS files
# ============================================================================

import os
import re
import sys

import klayout.db as db

start, changed, output = sys.argv[1:4]

# Layer names from the platform's layer properties
names = {}
properties = open(f"{os.environ['PLATFORM_DIR']}/KLayout/asap7.lyp").read()
for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", properties):
    names[(int(layer), int(datatype))] = name.strip()


def load(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_layers: {path} has {len(layout.top_cells())} top cells")
    return layout


# ----------------------------------------------------------------------------
# Per-layer XOR of the flattened layouts
# ----------------------------------------------------------------------------

# Both layouts are compared hierarchically, so that unchanged cells cost
# nothing. A layer counts as changed when the XOR leaves any shape on it.
before = load(start)
after = load(changed)
store = db.DeepShapeStore()
store.threads = int(os.environ.get("THREADS", "4"))

layers = {}
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), None)

rows = []
for key in sorted(layers):
    regions = []
    for layout in (before, after):
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    if count:
        rows.append((key, names.get(key, "unnamed"), count, difference.area() * after.dbu ** 2))

with open(output, "w") as report:
    report.write(f"{'layer':<10} {'name':<20} {'shapes':>8} {'area um2':>10}\n")
    for (layer, datatype), name, count, area in rows:
        report.write(f"{layer:>3}/{datatype:<6} {name:<20} {count:>8} {area:>10.4f}\n")
    report.write(f"\n{len(rows)} of {len(layers)} layers changed\n")
print(f"gds_layers: {len(rows)} of {len(layers)} layers changed")
