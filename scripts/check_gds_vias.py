import re
import sys

import klayout.db as db

# Via cut layers of the kit (GDS layer numbers): Via1 to Via4 and TopVia1.
VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}
KEYWORDS = {"NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "TAPER", "TAPERRULE", "STYLE", "RECT", "VIRTUAL", "MASK"}


def def_vias(path):
    count = 0
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                in_nets = False
            elif in_nets and ")" in line:
                for token in re.findall(r"\)\s+([A-Za-z_][\w\[\]$.]*)", line):
                    if token not in KEYWORDS:
                        count += 1
    return count


def cuts_in(cell, index):
    total = cell.shapes(index).size()
    for inst in cell.each_inst():
        total += cuts_in(inst.cell, index)
    return total


def gds_cuts(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    library = re.compile(r"^(sg13g2_|RM_IHPSG13_)")
    counts = {}
    for name, number in VIA_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            counts[name] = 0
            continue
        per_cell = {}
        total = top.shapes(index).size()
        for inst in top.each_inst():
            cell = inst.cell
            if library.match(cell.name):
                continue
            if cell.cell_index() not in per_cell:
                per_cell[cell.cell_index()] = cuts_in(cell, index)
            copies = inst.na * inst.nb if inst.is_regular_array() else 1
            total += per_cell[cell.cell_index()] * copies
        counts[name] = total
    return counts


gds_path, def_path = sys.argv[1:3]
expected = def_vias(def_path)
counts = gds_cuts(gds_path)
found = sum(counts.values())
print("vias in the DEF: %d, via cuts in the GDS outside cells: %d (%s)" % (
    expected, found, ", ".join("%s %d" % item for item in counts.items())))
if expected == 0 or found < expected:
    print("FAIL: the GDS has fewer via cuts than the DEF has vias")
    sys.exit(1)
print("ok: the GDS keeps its vias")
