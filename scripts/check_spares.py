#!/usr/bin/env python3
"""Spare check of release 1.2, on the final DEF.

Holds the spare clusters of a layout to the plan in eco/spares.txt (floorplan notes, section
Spare cells):

* the clusters: one for each tile of the core grid and the plan's count in each clock domain;
* the count and mix of each cluster: each group's cells and its own tie-low cell;
* every input of a spare on a tie net of its own cluster, with at most 8 loads to a tie cell;
* every output of a spare unconnected;
* every spare and tie cell fixed in the DEF, and untouchable in the database (the list of
  dont_touch cells and nets that scripts/list_dont_touch.tcl writes from the final database);
* the largest distance from any standard cell to the nearest cluster, and from any standard cell
  of a clock region to the nearest spare flop of a cluster of that region, against the plan.

A standard cell's clock region is the clock domain of the register nearest to it, and a
register's domain is the root clock mux (u_NAME_clk_mux) that its clock pin traces back to through
the tree, as in the scan stitch. Distances are Manhattan, between cell centres, in um.

Exit status 1 on any failure, with a FAIL line for each; 2 on an input that can't be read.
"""
import argparse
import collections
import re
import sys

import numpy as np

FANOUT_LIMIT = 8
REGISTER = re.compile(r"^sg13g2_s?df|^sg13g2_s?lgcp")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
ROOT_MUX = re.compile(r"u_([a-z]+)_clk_mux[./]")
TRACE_THROUGH = re.compile(r"_(buf|inv)_|dlygate|s?lgcp")


class Unreadable(Exception):
    pass


def read_plan(path):
    plan = {"lines": [], "domains": {}, "groups": [], "extent": None, "reach_cluster": None, "reach_flop": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, args = words[0], words[1:]
        try:
            if key == "line":
                plan["lines"].append((float(args[0]), int(args[1])))
            elif key == "domain":
                plan["domains"][args[0]] = int(args[1])
            elif key == "group":
                plan["groups"].append(args)
            elif key == "cluster_extent_um":
                plan["extent"] = float(args[0])
            elif key == "reach_cluster_um":
                plan["reach_cluster"] = float(args[0])
            elif key == "reach_flop_um":
                plan["reach_flop"][args[0]] = float(args[1])
            else:
                raise ValueError(key)
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unreadable plan line: {line.strip()}")
    if not plan["lines"] or not plan["groups"] or plan["reach_cluster"] is None or plan["extent"] is None:
        raise Unreadable(f"{path}: the plan needs line, group, cluster_extent_um and reach_cluster_um lines")
    return plan


def read_lefs(paths):
    """{master: (width um, height um, {pin: direction})}"""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = [0.0, 0.0, {}]
            elif name and words[0] == "SIZE":
                masters[name][0], masters[name][1] = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][2][pin] = words[1].rstrip(";")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Components {name: (master, x um, y um, orient, status)} and nets {name: [(inst, pin)]}."""
    components, nets, die, clock_nets = {}, {}, None, set()
    section, current, collecting, scale = None, None, False, 1000.0
    pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pending = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            scale = float(stripped.split()[3])
        if stripped.startswith("DIEAREA"):
            numbers = [int(word) / scale for word in re.findall(r"-?\d+", stripped)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            if stripped.startswith("- "):
                words = stripped.split()
                pending = [words[1], words[2], stripped]
            elif pending:
                pending[2] += " " + stripped
            if pending and stripped.endswith(";"):
                found = place.search(pending[2])
                if found:
                    status, x, y, orient = found.groups()
                    components[pending[0]] = (pending[1], int(x) / scale, int(y) / scale, orient, status)
                else:
                    components[pending[0]] = (pending[1], None, None, None, "UNPLACED")
                pending = None
        elif section == "nets":
            if stripped.startswith("- "):
                words = stripped.split()
                current = words[1]
                nets[current] = []
                collecting = True
                text = stripped[2 + len(current) + 1:]
            elif collecting:
                text = stripped
            else:
                continue
            head = text.split("+", 1)
            nets[current].extend(pin_pair.findall(head[0]))
            if collecting and "USE CLOCK" in text:
                clock_nets.add(current)
            if len(head) > 1 or text.endswith(";"):
                collecting = False
    if not components or not nets or not die:
        raise Unreadable(f"{path}: no DIEAREA, COMPONENTS or NETS section")
    return components, nets, die, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--dont-touch", required=True, help="dont_touch cells and nets of the final database")
    parser.add_argument("--table", help="write the spare table (reStructuredText) here")
    parser.add_argument("--run", default="", help="run name for the table")
    parser.add_argument("--used", help="a metal-only stage's report: the spares that its change uses")
    parser.add_argument("--used-table", help="write the table of the used spares (reStructuredText) here")
    args = parser.parse_args()
    try:
        plan = read_plan(args.plan)
        masters = read_lefs(args.lef)
        components, nets, die, clock_nets = read_def(args.def_file)
        touch_lines = [line.split() for line in open(args.dont_touch) if line.strip()]
    except (OSError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 2
    untouchable = {(words[0], words[1]) for words in touch_lines if len(words) == 2 and words[0] in ("cell", "net")}
    if len(untouchable) != len(touch_lines):
        print(f"FAIL: {args.dont_touch} holds lines other than 'cell NAME' and 'net NAME'")
        return 2
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL: {text}")

    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        print(f"FAIL: no LEF for {', '.join(unknown[:5])}")
        return 2

    # CONNECTIVITY
    net_of = {}
    driver_of, loads_of = {}, collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if inst not in components:
                fail(f"net {net} names {inst}, which is no component")
                continue
            direction = masters[components[inst][0]][2].get(pin)
            if direction is None:
                fail(f"net {net}: {components[inst][0]} has no pin {pin}")
            elif direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))

    used = {}
    if args.used:
        try:
            for line in open(args.used):
                words = line.split()
                if len(words) == 6 and not line.startswith("#") and words[1].startswith("spare_"):
                    used[words[1]] = words[0]
        except OSError as error:
            print(f"FAIL: {error}")
            return 2
        if not used:
            print(f"FAIL: {args.used} names no used spare")
            return 2
        for inst in used:
            if inst not in components:
                fail(f"{inst} of the change is no component")

    def centre(inst):
        master, x, y, orient, _ = components[inst]
        width, height = masters[master][0], masters[master][1]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # CLUSTERS
    expected = {f"spare_core_{i}": "core" for i in range(sum(count for _y, count in plan["lines"]))}
    for domain, count in plan["domains"].items():
        expected.update({f"spare_{domain}_{i}": domain for i in range(count)})
    member = re.compile(r"^(spare_([a-z]+)_\d+)_(c\d+|tie_\d+)$")
    clusters = collections.defaultdict(list)
    for inst in components:
        found = member.match(inst)
        if found:
            clusters[found[1]].append(inst)
        elif inst.startswith("spare_"):
            fail(f"{inst} is named as a spare but belongs to no cluster")
    for name in sorted(set(expected) - set(clusters)):
        fail(f"cluster {name} of the plan is missing")
    for name in sorted(set(clusters) - set(expected)):
        fail(f"cluster {name} is not in the plan")

    planned_mix = collections.Counter(cell for group in plan["groups"] for cell in group)
    planned_mix["sg13g2_tielo"] += len(plan["groups"])
    spare_flops = collections.defaultdict(list)
    cluster_places, rows = {}, []
    for name in sorted(clusters, key=lambda n: (n.split("_")[1], int(n.split("_")[2]))):
        cells = clusters[name]
        mix = collections.Counter(components[inst][0] for inst in cells)
        if mix != planned_mix:
            missing, extra = planned_mix - mix, mix - planned_mix
            fail(f"{name}: mix differs from the plan (missing {dict(missing)}, extra {dict(extra)})")
        for inst in cells:
            master, x, *_, status = components[inst]
            if status != "FIXED":
                fail(f"{inst} is {status.lower()}, not fixed")
            if ("cell", inst) not in untouchable:
                fail(f"{inst} is not dont_touch in the database")
            pins = masters[master][2]
            if inst in used:
                # A used spare keeps its place and protection; its pins follow the change.
                for pin, direction in sorted(pins.items()):
                    if pin not in ("VDD", "VSS") and direction != "OUTPUT" and net_of.get((inst, pin)) is None:
                        fail(f"{inst}/{pin} of the change ({used[inst]}) is on no net")
                    if direction == "OUTPUT" and net_of.get((inst, pin)) is None:
                        fail(f"{inst}/{pin} of the change ({used[inst]}) drives nothing")
                continue
            for pin, direction in sorted(pins.items()):
                if pin in ("VDD", "VSS"):
                    continue
                net = net_of.get((inst, pin))
                if master == "sg13g2_tielo":
                    if net is None:
                        fail(f"{inst} drives no tie net")
                        continue
                    loads = loads_of[net]
                    if len(loads) > FANOUT_LIMIT:
                        fail(f"tie net {net} has {len(loads)} loads, over {FANOUT_LIMIT}")
                    if any(not load.startswith(name + "_") for load, _ in loads) or any(i == "PIN" for i, _ in nets[net]):
                        fail(f"tie net {net} reaches outside {name}")
                    if ("net", net) not in untouchable:
                        fail(f"tie net {net} is not dont_touch in the database")
                elif direction == "OUTPUT":
                    if net is not None:
                        fail(f"{inst}/{pin} drives net {net}; a spare's output stays open")
                else:
                    driver = driver_of.get(net) if net else None
                    if not driver or components[driver[0]][0] != "sg13g2_tielo" or not driver[0].startswith(name + "_tie_"):
                        fail(f"{inst}/{pin} is on {net or 'no net'}, not on a tie net of {name}")
        xs, ys = zip(*(centre(inst) for inst in cells))
        cluster_places[name] = (float(np.mean(xs)), float(np.mean(ys)))
        for inst in cells:
            if FLOP.match(components[inst][0]):
                spare_flops[expected.get(name, name)].append(centre(inst))
        box = (min(xs), min(ys), max(xs), max(ys))
        rows.append((name, expected.get(name, "?"), cluster_places[name], box, len(cells),
                     sum(1 for inst in cells if FLOP.match(components[inst][0]))))

    # CLOCK REGIONS
    def clock_root(inst, pin):
        for _ in range(32):
            net = net_of.get((inst, pin))
            driver = driver_of.get(net) if net else None
            if not driver:
                return None
            inst = driver[0]
            found = ROOT_MUX.search(inst)
            if found:
                return found[1]
            master = components[inst][0]
            if not TRACE_THROUGH.search(master):
                return None
            pin = "CLK" if "gcp" in master else "A"
        return None

    spare = {inst for cells in clusters.values() for inst in cells}
    standard = [inst for inst, (master, x, *_rest) in components.items()
                if inst not in spare and x is not None and masters[master][1] < 10 and master.startswith("sg13g2_")
                and not re.search(r"fill|decap|antenna", master)]
    registers = {}
    for inst, (master, *_rest) in components.items():
        if inst in spare or not REGISTER.match(master):
            continue
        domain = clock_root(inst, "CLK")
        if not domain:
            fail(f"register {inst} has no clock from a root mux")
            continue
        registers[inst] = domain
    # Each standard cell is in the clock region of the register nearest to it.
    names = sorted(registers)
    register_xy = np.array([centre(inst) for inst in names])
    register_domain = np.array([registers[inst] for inst in names])
    places = np.array([centre(inst) for inst in standard])
    nearest = np.concatenate([np.abs(places[i:i + 1000, None, :] - register_xy[None, :, :]).sum(2).argmin(1)
                              for i in range(0, len(places), 1000)])
    regions = {inst: register_domain[at] for inst, at in zip(standard, nearest)}

    # DISTANCES
    # Paths run on a 5 um grid round the macros, which no signal wire crosses below Metal5.
    step = 5.0
    nx, ny = int(die[2] / step) + 2, int(die[3] / step) + 2
    blocked = np.zeros((nx, ny), dtype=bool)
    for inst, (master, x, y, orient, _status) in components.items():
        if master.startswith("sg13g2_") or x is None:
            continue
        width, height = masters[master][0], masters[master][1]
        blocked[int(x / step) + 1:int((x + width) / step), int(y / step) + 1:int((y + height) / step)] = True

    def index(place):
        return min(int(place[0] / step), nx - 1), min(int(place[1] / step), ny - 1)

    def paths(sources):
        reached = np.full((nx, ny), -1, dtype=np.int32)
        front = np.zeros((nx, ny), dtype=bool)
        for place in sources:
            front[index(place)] = True
        distance = 0
        while front.any():
            reached[front] = distance
            grown = front.copy()
            grown[1:, :] |= front[:-1, :]
            grown[:-1, :] |= front[1:, :]
            grown[:, 1:] |= front[:, :-1]
            grown[:, :-1] |= front[:, 1:]
            front = grown & ~blocked & (reached < 0)
            distance += 1
        return reached

    cell_index = np.array([index(place) for place in places])

    def reach_from(sources, cells_at):
        reached = paths(sources)[cell_index[cells_at, 0], cell_index[cells_at, 1]]
        if (reached < 0).any():
            return None
        return reached * step

    figures = {}
    for name, (x, y) in cluster_places.items():
        extent = max(abs(cx - x) + abs(cy - y) for cx, cy in (centre(inst) for inst in clusters[name]))
        if extent > plan["extent"]:
            fail(f"{name}: a cell lies {extent:.1f} um from the cluster's centre, over {plan['extent']:.0f} um")
    everything = np.arange(len(standard))
    if cluster_places:
        reach = reach_from(list(cluster_places.values()), everything)
        if reach is None:
            fail("some standard cells have no path to any cluster")
        else:
            worst = int(reach.argmax())
            figures["cluster"] = (float(reach.max()), standard[worst])
            print(f"reach to a cluster: {reach.max():.0f} um ({standard[worst]}), limit {plan['reach_cluster']:.0f} um")
            if reach.max() > plan["reach_cluster"]:
                fail(f"{standard[worst]} has a path of {reach.max():.0f} um to the nearest cluster, "
                     f"over {plan['reach_cluster']:.0f} um")
    print(f"standard cells: {len(standard)}, registers: {len(registers)}")
    for domain in sorted(set(plan["reach_flop"]) | set(registers.values())):
        cells_at = np.array([at for at, inst in enumerate(standard) if regions[inst] == domain])
        limit = plan["reach_flop"].get(domain)
        if limit is None:
            fail(f"the plan gives no reach to a spare flop for clock region {domain}")
            continue
        if not spare_flops.get(domain):
            fail(f"clock region {domain} has no spare flop")
            continue
        distance = reach_from(spare_flops[domain], cells_at)
        if distance is None:
            fail(f"some cells of clock region {domain} have no path to its spare flops")
            continue
        worst = int(distance.argmax())
        cell = standard[cells_at[worst]]
        figures[domain] = (float(distance.max()), cell, len(cells_at))
        print(f"reach to a spare flop of {domain}: {distance.max():.0f} um ({cell}, {len(cells_at)} cells), limit {limit:.0f} um")
        if distance.max() > limit:
            fail(f"{cell} of clock region {domain} has a path of {distance.max():.0f} um to its nearest spare flop, "
                 f"over {limit:.0f} um")

    # A spare flop that a fix uses takes its clock from the nearest net of its domain's tree that
    # has room for one more load, directly or through a spare buffer.
    leaves = collections.defaultdict(list)
    for net in clock_nets:
        driver = driver_of.get(net)
        if not driver or len(loads_of[net]) >= FANOUT_LIMIT or not components[driver[0]][0].startswith("sg13g2_"):
            continue
        root = ROOT_MUX.search(driver[0])
        domain = root[1] if root else clock_root(driver[0], "CLK" if "gcp" in components[driver[0]][0] else "A")
        if domain:
            leaves[domain].append(centre(driver[0]))
    leaf_reach = {}
    for name, (x, y) in cluster_places.items():
        domain = expected.get(name)
        found = [abs(lx - x) + abs(ly - y) for lx, ly in leaves.get(domain, [])]
        leaf_reach[name] = min(found) if found else None

    total = sum(len(cells) for cells in clusters.values())
    print(f"clusters: {len(clusters)}, cells: {total} "
          f"({sum(planned_mix.values()) - len(plan['groups'])} spares and {len(plan['groups'])} tie cells each)")
    for name, domain, (x, y), box, count, flops in rows:
        leaf = leaf_reach.get(name)
        print(f"  {name:16s} {domain:5s} at {x:8.1f} {y:8.1f}  {box[2] - box[0]:6.1f} x {box[3] - box[1]:5.1f} um  "
              f"{count} cells, {flops} flops, clock net with room {'none' if leaf is None else f'{leaf:.0f} um'}")

    if used:
        left = collections.Counter(components[inst][0] for cells in clusters.values() for inst in cells
                                   if inst not in used and components[inst][0] != "sg13g2_tielo")
        print(f"used by the change: {len(used)} spares; free: {sum(left.values())} "
              f"({', '.join(f'{count} {cell[7:]}' for cell, count in sorted(left.items()))})")
    if args.table:
        write_table(args.table, args, plan, planned_mix, rows, figures, total, len(standard), leaf_reach)
    if args.used_table:
        write_used_table(args.used_table, args, used, components, centre)
    print("spare check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def write_table(path, args, plan, mix, rows, figures, total, standard, leaf_reach):
    run = f" of run {args.run}" if args.run else ""
    lines = [
        f".. Generated by scripts/check_spares.py (make spare-table) from the final DEF{run}; do not edit.",
        "",
        f"Spare clusters{run}: {len(rows)} clusters of {sum(mix.values())} cells, {total} cells in all, "
        f"against {standard:,} placed standard cells.",
        "",
    ]
    table = [("Cluster", "Region", "Centre x, y (um)", "Extent (um)", "Clock net with room (um)")]
    for name, domain, (x, y), box, count, flops in rows:
        leaf = leaf_reach.get(name)
        table.append((f"``{name}``", domain, f"{x:.1f}, {y:.1f}", f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}",
                      "none" if leaf is None else f"{leaf:.0f}"))
    lines += rst(table) + [""]
    table = [("Cell", "In each cluster")] + [(f"``{cell}``", str(count)) for cell, count in sorted(mix.items())]
    lines += rst(table) + [""]
    table = [("Path round the macros", "Largest (um)", "Plan (um)", "Farthest cell")]
    if "cluster" in figures:
        table.append(("any standard cell to a cluster", f"{figures['cluster'][0]:.1f}", f"{plan['reach_cluster']:.0f}",
                      f"``{figures['cluster'][1]}``"))
    for domain, limit in sorted(plan["reach_flop"].items()):
        if domain in figures:
            table.append((f"{domain} region to its spare flop", f"{figures[domain][0]:.1f}", f"{limit:.0f}",
                          f"``{figures[domain][1]}``"))
    lines += rst(table)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_used_table(path, args, used, components, centre):
    run = f" of run {args.run}" if args.run else ""
    lines = [
        f".. Generated by scripts/check_spares.py (make far-table) from the final DEF{run}; do not edit.",
        "",
        f"Spare cells used by the change{run}: {len(used)}.",
        "",
    ]
    table = [("Cell of the change", "Spare", "Type", "At x, y (um)")]
    for inst, name in sorted(used.items(), key=lambda item: item[1]):
        x, y = centre(inst)
        table.append((f"``{name}``", f"``{inst}``", components[inst][0][7:], f"{x:.1f}, {y:.1f}"))
    lines += rst(table)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def rst(table):
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    return [rule, body[0], rule] + body[1:] + [rule]


if __name__ == "__main__":
    sys.exit(main())
