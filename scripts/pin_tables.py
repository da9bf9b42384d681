import argparse
import collections
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import rst_table

ROOT_MUX = re.compile(r"^u_(\w+)_clk_mux\.u_mux$")
ROOT_GATE = re.compile(r"^u_(\w+)_clk_gate\.u_gate$")
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
DIODE = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


class LayoutError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF READER

class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.pins = {}
        self.masters = {}
        self.places = {}
        self.stripes = collections.defaultdict(list)
        self.connections = collections.defaultdict(list)
        self.inst_pins = collections.defaultdict(dict)

    def um(self, value):
        return value / self.dbu


def read_pin(layout, text):
    head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
    if not head:
        raise LayoutError(f"unparsed pin entry: {text[:80]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    shapes = []
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        rects = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not rects or not place:
            raise LayoutError(f"pin {name} has no placed shape")
        if place.group(4) != "N":
            raise LayoutError(f"pin {name} is turned {place.group(4)}, which this script does not read")
        x0, y0 = int(place.group(2)), int(place.group(3))
        for layer, ax, ay, bx, by in rects:
            shapes.append((layer, x0 + int(ax), y0 + int(ay), x0 + int(bx), y0 + int(by)))
    layout.pins[name] = {
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


def read_special_line(layout, net, line):
    match = re.match(r"\s*(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+(.*)", line)
    if not match:
        return
    layer, width, shape, rest = match.group(1), int(match.group(2)), match.group(3), match.group(4)
    if width == 0 or shape not in ("STRIPE", "FOLLOWPIN", "RING"):
        return
    points = POINT.findall(rest)
    if len(points) != 2:
        raise LayoutError(f"unparsed wire of {net}: {line.strip()}")
    (x0, y0), (x1, y1) = points
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    layout.stripes[(net, layer, width, shape)].append((int(x0), int(y0), int(x1), int(y1)))


def read_def(path):
    layout = Layout()
    section = None
    entry = []
    net = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                    if len(points) != 2:
                        raise LayoutError("the die area is not a rectangle")
                    layout.die = points
                elif re.match(r"(PINS|COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                if section == "PINS" and entry:
                    read_pin(layout, " ".join(entry))
                section = None
                entry = []
                continue

            if section == "PINS":
                if stripped.startswith("- ") and entry:
                    read_pin(layout, " ".join(entry))
                    entry = []
                entry.append(stripped)
            elif section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", stripped)
                if not match:
                    if stripped.startswith("+"):
                        continue
                    raise LayoutError(f"unparsed component line: {stripped[:80]}")
                name, master, rest = match.groups()
                layout.masters[name] = master
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                if place and (ROOT_MUX.match(name) or ROOT_GATE.match(name)):
                    layout.places[name] = (int(place.group(1)), int(place.group(2)), place.group(3),
                                           "FIXED" in rest)
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                else:
                    read_special_line(layout, net, line)
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    in_header = True
                    text = stripped[2 + len(net) + 1:]
                elif in_header:
                    text = stripped
                else:
                    continue
                if in_header:
                    before = re.split(r"(^|\s)[+;]", text)[0]
                    for inst, pin in CONNECTION.findall(before):
                        if inst == "PIN":
                            layout.connections[net].append(("PIN", pin))
                        else:
                            layout.connections[net].append((inst, pin))
                            layout.inst_pins[inst][pin] = net
                    if before != text:
                        in_header = False
    if layout.dbu is None or layout.die is None:
        raise LayoutError("the DEF gives no units or no die area")
    if not layout.pins or not layout.masters or not layout.connections:
        raise LayoutError("the DEF has no pins, components or nets")
    return layout


# PINS

def edge_of(layout, x, y):
    (x0, y0), (x1, y1) = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 5 * layout.dbu:
        raise LayoutError(f"pin at ({layout.um(x)}, {layout.um(y)}) is not on a die edge")
    return edge


def pin_centre(shape):
    layer, x0, y0, x1, y1 = shape
    return layer, (x0 + x1) // 2, (y0 + y1) // 2


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"


EDGE_ORDER = {"west": 0, "north": 1, "east": 2, "south": 3}


def signal_rows(layout):
    groups = collections.OrderedDict()
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if len(pin["shapes"]) != 1:
            raise LayoutError(f"signal pin {name} has {len(pin['shapes'])} shapes")
        groups.setdefault(base, []).append((index, pin))
    rows = []
    for base, members in groups.items():
        indices = sorted(index for index, _ in members if index is not None)
        if indices and len(indices) != len(members):
            raise LayoutError(f"{base} is both a bus and a single pin")
        if indices and indices != list(range(indices[0], indices[-1] + 1)):
            raise LayoutError(f"bus {base} has gaps in its range")
        name = f"{base}[{indices[-1]}:{indices[0]}]" if indices else base
        directions = sorted({pin["direction"].lower() for _, pin in members})
        centres = [pin_centre(pin["shapes"][0]) for _, pin in members]
        layers = sorted({layer for layer, _, _ in centres})
        edges = sorted({edge_of(layout, x, y) for _, x, y in centres}, key=EDGE_ORDER.get)
        xs = [layout.um(x) for _, x, _ in centres]
        ys = [layout.um(y) for _, _, y in centres]
        along = ys if edges[0] in ("west", "east") else xs
        rows.append((EDGE_ORDER[edges[0]], min(along), [
            f"``{name}``", "/".join(directions), "/".join(edges), "/".join(layers), span(xs), span(ys)]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def shape_sizes(layout):
    sizes = set()
    for pin in layout.pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            sizes.add((layer, layout.um(x1 - x0), layout.um(y1 - y0)))
    return ", ".join(f"{width:.2f} x {height:.2f} um on {layer}" for layer, width, height in sorted(sizes))


def supply_rows(layout):
    rows = []
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, rects in sorted(by_layer.items()):
            rows.append([f"``{name}``", layer] + stripe_figures(layout, rects))
    if not rows:
        raise LayoutError("the DEF has no supply pins")
    return rows


def stripe_figures(layout, rects):
    upright = [(x1 - x0) < (y1 - y0) for x0, y0, x1, y1 in rects]
    if all(upright):
        direction, across = "upright", [((x0 + x1) / 2, x1 - x0) for x0, y0, x1, y1 in rects]
        reach = [(y0, y1) for x0, y0, x1, y1 in rects]
    elif not any(upright):
        direction, across = "across", [((y0 + y1) / 2, y1 - y0) for x0, y0, x1, y1 in rects]
        reach = [(x0, x1) for x0, y0, x1, y1 in rects]
    else:
        raise LayoutError("supply shapes of one layer run both ways")
    widths = sorted({width for _, width in across})
    centres = sorted({centre for centre, _ in across})
    steps = collections.Counter(round(b - a) for a, b in zip(centres, centres[1:]))
    pitch = f"{layout.um(steps.most_common(1)[0][0]):.2f}" if steps else "n/a"
    return [
        direction,
        "/".join(f"{layout.um(width):.2f}" for width in widths),
        pitch,
        str(len(centres)),
        span([layout.um(centre) for centre in centres]),
        span([layout.um(low) for low, _ in reach] + [layout.um(high) for _, high in reach]),
    ]


def strap_rows(layout):
    rows = []
    for (net, layer, width, shape), wires in sorted(layout.stripes.items(), key=lambda item: (item[0][1], item[0][0], item[0][2])):
        rects = []
        for x0, y0, x1, y1 in wires:
            if y0 == y1:
                rects.append((min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
            elif x0 == x1:
                rects.append((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
            else:
                raise LayoutError(f"{net} has a diagonal wire on {layer}")
        figures = stripe_figures(layout, rects)
        rows.append([f"``{net}``", layer, shape.lower()] + figures[:4] + [str(len(wires))])
    if not rows:
        raise LayoutError("the DEF has no supply stripes")
    return rows


# CLOCK ENTRIES

def output_pin(layout, inst):
    pins = layout.inst_pins[inst]
    for name in ("X", "Y", "GCLK", "Q"):
        if name in pins:
            return pins[name]
    return None


def walk_forward(layout, net, wanted, stop_pins=()):
    # Follow a net through buffers, inverters and delay cells and return the loads that wanted()
    # accepts, each with the number of cells passed to reach it. A load that is none of these is
    # returned among the others, unless its pin is in stop_pins.
    found, passed, others = [], [], []
    pending, seen = [(net, 0)], set()
    while pending:
        current, depth = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.connections[current]:
            if inst == "PIN":
                if wanted(inst, pin):
                    found.append((inst, pin, depth))
                continue
            if output_pin(layout, inst) == current or DIODE.match(layout.masters.get(inst, "")):
                continue
            if wanted(inst, pin):
                found.append((inst, pin, depth))
            elif PASS_CELLS.match(layout.masters.get(inst, "")) and pin == "A":
                passed.append(inst)
                following = output_pin(layout, inst)
                if following:
                    pending.append((following, depth + 1))
            elif pin not in stop_pins:
                others.append((inst, pin))
    return found, passed, others


def place_text(layout, inst):
    x, y, orient, fixed = layout.places[inst]
    return f"({layout.um(x):.2f}, {layout.um(y):.2f})", "fixed" if fixed else "placed"


def clock_rows(layout):
    rows = []
    for name, pin in sorted(layout.pins.items()):
        if pin["direction"] != "INPUT" or name not in layout.connections:
            continue
        layer, px, py = pin_centre(pin["shapes"][0])
        muxes, _, _ = walk_forward(
            layout, name, lambda inst, pin_name: bool(ROOT_MUX.match(inst)) and pin_name in ("A0", "A1"))
        if not muxes:
            continue
        _, _, others = walk_forward(
            layout, name, lambda inst, pin_name: bool(ROOT_MUX.match(inst)))
        if others:
            inst, pin_name = others[0]
            raise LayoutError(f"clock pin {name} also reaches {inst}/{pin_name} ({layout.masters[inst]})")
        for mux, mux_pin, depth in sorted(muxes):
            domain = ROOT_MUX.match(mux).group(1)
            mux_place, how = place_text(layout, mux)
            mx, my = layout.places[mux][:2]
            gates, _, _ = walk_forward(
                layout, layout.inst_pins[mux]["X"],
                lambda inst, pin_name: bool(ROOT_GATE.match(inst)) and pin_name == "CLK",
                stop_pins=("CLK", "A_CLK", "B_CLK", "A", "B", "S"))
            gate_text = ", ".join(f"``{gate}`` {place_text(layout, gate)[0]}" for gate, _, _ in gates) or "none"
            rows.append([
                f"``{name}``", edge_of(layout, px, py), f"({layout.um(px):.2f}, {layout.um(py):.2f})",
                domain, f"``{mux}`` {mux_pin} {mux_place}, {how}",
                f"{layout.um(abs(mx - px) + abs(my - py)):.0f}", str(depth), gate_text])
    if not rows:
        raise LayoutError("no input pin reaches a root clock mux")
    return rows


# SCAN CHAINS

def clock_domain(layout, net, cache):
    path = []
    domain = None
    while net is not None:
        if net in cache:
            domain = cache[net]
            break
        path.append(net)
        drivers = [(inst, pin) for inst, pin in layout.connections[net]
                   if inst != "PIN" and output_pin(layout, inst) == net]
        if len(drivers) != 1:
            break
        inst, pin = drivers[0]
        if ROOT_MUX.match(inst):
            domain = ROOT_MUX.match(inst).group(1)
            break
        pins = layout.inst_pins[inst]
        net = pins.get("CLK") if "GCLK" in pins else pins.get("A")
    for visited in path:
        cache[visited] = domain
    return domain


def chain_rows(layout):
    ports = sorted((name for name in layout.pins if re.match(r"^scan_in\[\d+\]$", name)),
                   key=lambda name: int(name[8:-1]))
    if not ports:
        raise LayoutError("the DEF has no scan_in pins")
    cache = {}
    rows = []
    on_chains = 0
    for port in ports:
        index = port[8:-1]
        end = f"scan_out[{index}]"
        net = port
        flops, seen = [], set()
        while True:
            found, _, _ = walk_forward(
                layout, net,
                lambda inst, pin: (inst == "PIN" and pin == end) or (inst != "PIN" and pin == "SCD"))
            loads = [(inst, pin) for inst, pin, _ in found]
            if loads == [("PIN", end)]:
                break
            if len(loads) != 1 or loads[0][0] == "PIN":
                raise LayoutError(f"chain {index} forks or breaks after {len(flops)} flops ({loads[:3]})")
            flop = loads[0][0]
            if flop in seen:
                raise LayoutError(f"chain {index} loops at {flop}")
            seen.add(flop)
            flops.append(flop)
            net = layout.inst_pins[flop].get("Q")
            if net is None:
                raise LayoutError(f"scan flop {flop} of chain {index} drives nothing")
        domains = collections.Counter(clock_domain(layout, layout.inst_pins[flop].get("CLK"), cache) for flop in flops)
        if None in domains:
            raise LayoutError(f"a flop of chain {index} traces back to no root clock mux")
        on_chains += len(flops)
        if len(domains) != 1:
            raise LayoutError(f"chain {index} runs through the domains {', '.join(sorted(domains))}")
        rows.append([index, next(iter(domains)), f"{len(flops):,}", f"``{port}``", f"``{end}``"])
    scan_flops = [inst for inst, master in layout.masters.items() if SCAN_FLOP.match(master)]
    spares = [inst for inst in scan_flops if unused(layout, inst)]
    return rows, on_chains, len(scan_flops) - len(spares), len(spares)


def unused(layout, inst):
    # A spare flop has its clock on a tie cell and its output open. It belongs to no chain, so it
    # is left out of the count that the chains must reach.
    pins = layout.inst_pins[inst]
    clock = pins.get("CLK")
    if clock is None or "Q" in pins:
        return False
    return any(other != "PIN" and TIE.match(layout.masters.get(other, "")) for other, _ in layout.connections[clock])


# OUTPUT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    try:
        digest = sha256(args.def_file)
        layout = read_def(args.def_file)
        signals = signal_rows(layout)
        supplies = supply_rows(layout)
        straps = strap_rows(layout)
        clocks = clock_rows(layout)
        chains, on_chains, scan_flops, spare_flops = chain_rows(layout)
    except (LayoutError, OSError, KeyError, ValueError) as error:
        sys.exit(f"pin_tables: {error}")
    if on_chains != scan_flops:
        sys.exit(f"pin_tables: {on_chains} flops lie on the chains, but the layout has {scan_flops} scan flops")

    (x0, y0), (x1, y1) = layout.die
    head = [
        f".. Generated by scripts/pin_tables.py from the final DEF of run {args.run}. Rerun it on a new",
        ".. layout rather than editing this file.",
        "",
        f"Generated by ``scripts/pin_tables.py`` from the final DEF of run {args.run}"
        f" (sha256 ``{digest[:16]}``).",
        "",
    ]
    pins = head + [
        f"The die is {layout.um(x1 - x0):.2f} x {layout.um(y1 - y0):.2f} um. Positions are pin centres in um "
        "from the die origin at the lower left. Signal pin shapes are",
        f"{shape_sizes(layout)}.",
        "",
        rst_table(["Pin", "Dir", "Edge", "Layer", "x um", "y um"], signals),
        "Supply pins (x is the strap centre):",
        "",
        rst_table(["Pin", "Layer", "Runs", "Width um", "Pitch um", "Count", "x or y um", "Reach um"], supplies),
        "Supply grid inside the block (count of distinct strap lines and of wire pieces):",
        "",
        rst_table(["Net", "Layer", "Kind", "Runs", "Width um", "Pitch um", "Lines", "Pieces"], straps),
        "Clock entries (distance is from the pin to the root mux origin, buffers are those on the way):",
        "",
        rst_table(["Pin", "Edge", "Pin at", "Domain", "Root mux", "Distance um", "Buffers", "Root gate"], clocks),
    ]
    spare_note = (f"The {spare_flops:,} spare scan flops, whose clock is tied off and whose output is open, "
                  "lie on no chain and are not counted below. " if spare_flops else "")
    chain_text = head + [
        f"{spare_note}Scan chains as stitched ({on_chains:,} of {scan_flops:,} scan flops lie on a chain, each "
        "chain in one domain):",
        "",
        rst_table(["Chain", "Domain", "Flops", "Input", "Output"], chains),
    ]
    for path, lines in ((args.pins, pins), (args.chains, chain_text)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
