"""Usage: spare_image.py GDS DEF PNG

A picture of the layout with each spare cluster marked by a red box drawn 30 um outside the
cells of the cluster, since a cluster is too small to see at the scale of the whole block.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARGIN = 30.0
MARKER = (999, 0)

gds, def_file, image = sys.argv[1:4]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layout = view.cellview(view.load_layout(gds, True)).layout()
top = layout.top_cell()

# CLUSTER BOXES
placed = re.compile(r"^\s+- (spare_[a-z]+_\d+)_\S+ (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
scale, boxes = 1000.0, {}
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        scale = float(line.split()[3])
    found = placed.match(line)
    if found:
        cluster, master, x, y = found[1], found[2], int(found[3]) / scale, int(found[4]) / scale
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"no cell {master} in {gds}")
        size = cell.dbbox()
        box = db.DBox(x, y, x + size.width(), y + size.height())
        boxes[cluster] = boxes[cluster] + box if cluster in boxes else box
if not boxes:
    sys.exit(f"no spare cluster in {def_file}")
marker = layout.layer(*MARKER)
for box in boxes.values():
    top.shapes(marker).insert(box.enlarged(MARGIN, MARGIN))

# PICTURE
# Cell frames and the macros only: every drawn layer would hide the clusters.
view.add_missing_layers()
view.max_hier_levels = 1
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    is_marker = (properties.source_layer, properties.source_datatype) == MARKER
    properties.visible = is_marker
    if is_marker:
        properties.fill_color = properties.frame_color = 0xff0000
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(image, 1400, 1000)
print(f"{len(boxes)} clusters marked in {image}")
