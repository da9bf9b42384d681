"""Usage: spare_image.py GDS DEF PNG [STAGE_REPORT]

A picture of the layout with each spare cluster marked by a red box drawn 30 um outside the
cells of the cluster, since a cluster is too small to see at the scale of the whole block. With
a metal-only stage's report, the clusters whose spares the change uses are drawn in blue.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARGIN = 30.0
MARKER = (999, 0)
USED_MARKER = (998, 0)

gds, def_file, image = sys.argv[1:4]
used = set()
if len(sys.argv) > 4:
    for line in open(sys.argv[4]):
        words = line.split()
        if len(words) == 6 and words[1].startswith("spare_"):
            used.add(re.sub(r"_c\d+$", "", words[1]))
    if not used:
        sys.exit(f"no used spare in {sys.argv[4]}")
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
used_marker = layout.layer(*USED_MARKER)
for cluster, box in boxes.items():
    top.shapes(used_marker if cluster in used else marker).insert(box.enlarged(MARGIN, MARGIN))

# PICTURE
# Cell frames and the macros only: every drawn layer would hide the clusters.
view.add_missing_layers()
view.max_hier_levels = 1
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in (MARKER, USED_MARKER)
    if properties.visible:
        properties.fill_color = properties.frame_color = 0xff0000 if source == MARKER else 0x0000ff
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(image, 1400, 1000)
print(f"{len(boxes)} clusters marked in {image}, {len(used)} of them used")
