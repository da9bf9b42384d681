import sys

import klayout.db as db

import layer_map

# The chip's grid runs on TopMetal2 across the block, so the block must draw nothing there.
LAYER = "TopMetal2"

gds_path = sys.argv[1]
layers = layer_map.drawn_layers(sys.argv[2] if len(sys.argv) > 2 else None)
if LAYER not in layers:
    print("FAIL: %s is not in the kit's layer map" % LAYER)
    sys.exit(1)
numbers = sorted({number for number, _ in layers[LAYER]})

layout = db.Layout()
layout.read(gds_path)
if len(layout.top_cells()) != 1:
    print("FAIL: %s has %d top cells, not one" % (gds_path, len(layout.top_cells())))
    sys.exit(1)
top = layout.top_cell()

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if found < 5:
            box = shapes.shape().bbox().transformed(shapes.trans())
            print("FAIL: %s shape on %d/%d in %s at %s" % (LAYER, info.layer, info.datatype, shapes.cell().name, box))
        found += 1
        shapes.next()

print("%s (GDS layer %s): %d shapes in %s, top cell %s" % (LAYER, ", ".join(map(str, numbers)), found, gds_path, top.name))
if found:
    print("FAIL: the block draws on %s" % LAYER)
    sys.exit(1)
print("ok: nothing on %s" % LAYER)
