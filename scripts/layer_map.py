import os


def drawn_layers(map_path=None):
    """GDS (layer, datatype) pairs of each layer in the kit's stream map, by layer name."""
    if map_path is None:
        map_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    layers = {}
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise ValueError("%s: unparsed line: %s" % (map_path, line.rstrip()))
            name, purpose, number, datatype = fields
            if name == "NAME":
                name = purpose.split("/")[0]
            layers.setdefault(name, set()).add((int(number), int(datatype)))
    return layers
