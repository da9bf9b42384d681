import re
import sys

import klayout.db as db

import layer_map

CHECKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


# LEF ABSTRACT

def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": {}}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def dbu(value):
        return int(round(float(value) * 1000))

    def shapes(into):
        nonlocal position
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                x1, y1, x2, y2 = (dbu(value) for value in values)
                into.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError("%s: %s shapes are not read by this check" % (path, words[0]))
        position += 1

    while position < len(tokens):
        if tokens[position] == "MACRO":
            macro["name"] = tokens[position + 1]
            position += 2
            while tokens[position] != "END" or tokens[position + 1] != macro["name"]:
                word = tokens[position]
                if word == "SIZE":
                    words = statement()
                    macro["size"] = (dbu(words[1]), dbu(words[3]))
                elif word == "ORIGIN":
                    words = statement()
                    macro["origin"] = (dbu(words[1]), dbu(words[2]))
                elif word == "PIN":
                    name = tokens[position + 1]
                    position += 2
                    pin = macro["pins"].setdefault(name, {})
                    while not (tokens[position] == "END" and tokens[position + 1] == name):
                        if tokens[position] == "PORT":
                            position += 1
                            shapes(pin)
                        else:
                            statement()
                    position += 2
                elif word == "OBS":
                    position += 1
                    shapes(macro["obs"])
                else:
                    statement()
            return macro
        position += 1
    raise ValueError("%s: no MACRO" % path)


# DEF OF THE FINAL LAYOUT

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


def place(rect, origin, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y + origin[0], c * x + d * y + origin[1]) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    if units != 1000:
        raise ValueError("%s: %d database units a micron, the check reads 1000" % (path, units))
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not area:
        raise ValueError("%s: no rectangular DIEAREA" % path)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("%s: no PINS section" % path)
    pins = {}
    for entry in section.group(1).split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError("%s: unparsed pin entry: %s" % (path, entry.strip()[:80]))
        name = tokens[1]
        ports = [[]]
        placements = [None]
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
                index += 2
            elif tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while not re.match(r"-?\d+$", tokens[index]):
                    index += 2
                ports[-1].append((layer, tuple(int(value) for value in tokens[index:index + 4])))
                index += 4
            elif tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
                placements[-1] = ((int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 4])
                index += 5
            elif tokens[index] == "+" and tokens[index + 1] in ("POLYGON", "VIA"):
                raise ValueError("%s: pin %s has %s shapes, which this check does not read" % (path, name, tokens[index + 1]))
            else:
                index += 1
        shapes = {}
        for port, placement in zip(ports, placements):
            if port and placement is None:
                raise ValueError("%s: pin %s has a port without a placement" % (path, name))
            for layer, rect in port:
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                shapes.setdefault(layer, []).append(place(rect, *placement))
        pins[name] = shapes
    return tuple(int(value) for value in area.groups()), pins


lef_path, def_path, gds_path = sys.argv[1:4]
lef = read_lef(lef_path)
die, def_pins = read_def(def_path)

# OUTLINE

outline = (-lef["origin"][0], -lef["origin"][1], -lef["origin"][0] + lef["size"][0], -lef["origin"][1] + lef["size"][1])
print("outline: LEF %s, DEF %s (nm)" % (outline, die))
if outline != die:
    fail("the abstract's outline %s is not the die area %s" % (outline, die))

# PINS

missing = sorted(set(def_pins) - set(lef["pins"]))
extra = sorted(set(lef["pins"]) - set(def_pins))
for name in missing:
    fail("pin %s of the layout is missing from the abstract" % name)
for name in extra:
    fail("pin %s of the abstract is not in the layout" % name)
matched = 0
for name in sorted(set(def_pins) & set(lef["pins"])):
    layout_shapes = {layer: sorted(rects) for layer, rects in def_pins[name].items()}
    abstract_shapes = {layer: sorted(rects) for layer, rects in lef["pins"][name].items()}
    if layout_shapes == abstract_shapes:
        matched += 1
        continue
    for layer in sorted(set(layout_shapes) | set(abstract_shapes)):
        if layout_shapes.get(layer) != abstract_shapes.get(layer):
            fail("pin %s on %s: layout %s, abstract %s" % (
                name, layer, layout_shapes.get(layer, [])[:2], abstract_shapes.get(layer, [])[:2]))
print("pins: %d in the layout, %d in the abstract, %d with equal layers and shapes" % (len(def_pins), len(lef["pins"]), matched))

# OBSTRUCTIONS AGAINST THE GDS

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
store = db.DeepShapeStore()
layers = layer_map.drawn_layers()
for name in CHECKED_LAYERS + sorted(set(lef["obs"]) - set(CHECKED_LAYERS)):
    if name not in layers:
        fail("layer %s is not in the kit's layer map" % name)
        continue
    numbers = {number for number, _ in layers[name]}
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer in numbers and not top.bbox(index).empty()]
    covered = db.Region()
    for rect in lef["obs"].get(name, []):
        covered.insert(db.Box(*rect))
    for shapes in lef["pins"].values():
        for rect in shapes.get(name, []):
            covered.insert(db.Box(*rect))
    covered.merge()

    # The shapes themselves are compared only where their bounding box is not covered whole.
    outside = db.Region([top.bbox(index) for index in indexes]) - covered
    if not outside.is_empty():
        drawn = db.Region()
        for index in indexes:
            drawn += db.Region(top.begin_shapes_rec(index), store)
        outside = drawn - covered
    status = "covered"
    drawn_any = bool(indexes)
    if not drawn_any and name in lef["obs"]:
        fail("the abstract obstructs %s, where the layout draws nothing" % name)
        status = "obstructed but empty"
    elif drawn_any and name not in lef["obs"]:
        fail("the layout draws on %s and the abstract has no obstruction there" % name)
        status = "not obstructed"
    elif not outside.is_empty():
        box = outside.bbox()
        fail("%s: %d shapes of the layout lie outside the abstract's obstructions and pins, within %s" % (
            name, outside.count(), box))
        status = "not covered"
    print("%-10s drawn %s, %d obstructions, %s" % (name, "yes" if drawn_any else "no", len(lef["obs"].get(name, [])), status))

if failures:
    sys.exit(1)
print("ok: the abstract agrees with the layout")
