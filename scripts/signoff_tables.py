import argparse
import collections
import json
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_tables import sha256
from rst_table import rst_table

CONFIG = "signoff/{name}.toml"
MODES = ("func", "shift")
CORNER_ORDER = ("slow", "typ", "fast")


class ReportError(Exception):
    pass


def need(mapping, key, where):
    if key not in mapping:
        raise ReportError(f"{where} has no {key}")
    return mapping[key]


def figure(report, name):
    value = need(need(report, "figures", "the report"), name, "the report's figures")
    if not isinstance(value, (int, float)):
        raise ReportError(f"figure {name} is not a number")
    return value


def item(report, check, name):
    items = need(need(report, "checks", "the report"), check, "the report's checks")["items"]
    for entry in items:
        if entry["name"] == name:
            return entry
    raise ReportError(f"check {check} has no item {name}")


def layout_input(report):
    # The report lists every file that its sign-off read, the frozen start layout of an ECO among
    # them, so the signed layout is the one that the configuration of the report names.
    path = CONFIG.format(name=need(report, "name", "the report"))
    try:
        with open(path, "rb") as handle:
            files = tomllib.load(handle).get("files", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"can't read the configuration of the report ({error}); give --signed")
    return need(files, "def", f"[files] of {path}")


def corners_of(report, mode):
    corners = []
    for name in need(report, "figures", "the report"):
        match = re.match(rf"^setup_slack_{mode}_(\w+?)_ns$", name)
        if match:
            corners.append(match.group(1))
    if not corners:
        raise ReportError(f"the report has no setup slack of mode {mode}")
    return sorted(corners, key=lambda corner: next(
        (i for i, prefix in enumerate(CORNER_ORDER) if corner.startswith(prefix)), len(CORNER_ORDER)))


def short(corner):
    return corner.split("_")[0]


# TIMER TABLES

def read_timer(path):
    # The sign-off timer's table: one kind of row per first column. Only the kinds used here are
    # kept, and each must be present.
    sinks = collections.defaultdict(list)
    references = {}
    delays = []
    max_delays = []
    slacks = []
    directions = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sink":
                sinks[fields[1]].append((fields[2], float(fields[3])))
            elif kind == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
            elif kind == "port":
                directions[fields[1]] = fields[2]
            elif kind == "slack":
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                delays.append(parse_delay(fields, path))
            elif kind == "sdc" and fields[1] == "set_max_delay" and "ports:" in line:
                ports = [name[6:] for name in " ".join(fields[2:-1]).split() if name.startswith("ports:")]
                max_delays.append((ports, float(fields[-1])))
    for name, table in (("sink", sinks), ("port", directions), ("slack", slacks), ("port delay", delays)):
        if not table:
            raise ReportError(f"{path} has no {name} rows")
    return {"sinks": sinks, "references": references, "delays": delays, "max_delays": max_delays,
            "slacks": slacks, "directions": directions}


def parse_delay(fields, path):
    try:
        command, value = fields[1], float(fields[2])
        clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
        bound = "max" if "-max" in fields else "min" if "-min" in fields else None
        reference = fields[fields.index("-reference_pin") + 1].removeprefix("pins:") if "-reference_pin" in fields else None
        port = fields[-1].removeprefix("ports:")
    except (ValueError, IndexError):
        raise ReportError(f"unparsed port delay in {path}: {' '.join(fields)}")
    if bound is None or not fields[-1].startswith("ports:"):
        raise ReportError(f"port delay without -max, -min or a port in {path}: {' '.join(fields)}")
    return command, port, clock, bound, value, reference


def buses(names):
    groups = collections.OrderedDict()
    for name in sorted(names, key=natural):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, None)
    parts = []
    for base, indices in groups.items():
        if indices is None:
            parts.append(f"``{base}``")
            continue
        indices.sort()
        runs, start = [], indices[0]
        for previous, current in zip(indices, indices[1:] + [None]):
            if current != previous + 1:
                runs.append(f"{previous}:{start}" if previous != start else f"{start}")
                if current is not None:
                    start = current
        parts.append(f"``{base}[{','.join(reversed(runs))}]``")
    return parts


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(ports, every, direction):
    missing = sorted(set(every) - set(ports), key=natural)
    if len(ports) > 8 and len(missing) <= 3:
        if not missing:
            return f"every {direction}"
        return f"every {direction} but " + ", ".join(buses(missing))
    return ", ".join(buses(ports))


# TABLES

def arrival_rows(report, timers):
    rows = []
    for mode in MODES:
        for corner in corners_of(report, mode):
            timer = timers[(mode, corner)]
            if mode == "func":
                groups = {clock: [value for _, value in sinks] for clock, sinks in timer["sinks"].items()}
            else:
                # In shift scan_clk reaches every register through the root muxes, so each domain
                # is taken from the clock that times the same pin in func.
                domain_of = {pin: clock for clock, sinks in timers[("func", corner)]["sinks"].items() for pin, _ in sinks}
                groups = collections.defaultdict(list)
                for clock, sinks in timer["sinks"].items():
                    for pin, value in sinks:
                        if pin not in domain_of:
                            raise ReportError(f"{pin} is timed in shift but has no clock in func")
                        groups[f"{domain_of[pin]} via {clock}"].append(value)
            for name in sorted(groups, key=lambda name: (not name.startswith("core"), name)):
                values = groups[name]
                mean = statistics.mean(values)
                if mode == "func":
                    reported = figure(report, f"clock_arrival_{name}_{mode}_{corner}_ns")
                    if abs(reported - mean) > 0.0005:
                        raise ReportError(f"mean arrival of {name} at {corner} is {mean:.4f} ns in the timer table "
                                          f"but {reported:.4f} ns in the report")
                    mean = reported
                rows.append([short(corner), mode, name, f"{len(values):,}", f"{min(values):.3f}",
                             f"{mean:.3f}", f"{max(values):.3f}", f"{max(values) - min(values):.3f}"])
        if mode == "shift":
            for corner in corners_of(report, mode):
                rows.append([short(corner), mode, "all via scan_clk", "", "", 
                             f"{figure(report, f'clock_arrival_scan_clk_{mode}_{corner}_ns'):.3f}", "", ""])
    return rows


def budget_rows(report, timers):
    rows = []
    for mode in MODES:
        corners = corners_of(report, mode)
        first = timers[(mode, corners[0])]
        groups = collections.OrderedDict()
        per_port = collections.defaultdict(dict)
        for command, port, clock, bound, value, reference in first["delays"]:
            per_port[(command, port, clock, reference is not None)][bound] = value
        bounded = {port: value for ports, value in first["max_delays"] for port in ports}
        for (command, port, clock, referenced), bounds in per_port.items():
            key = (command, clock, bounds.get("max"), bounds.get("min"), referenced, bounded.get(port))
            groups.setdefault(key, []).append(port)
        for corner in corners[1:]:
            other = collections.defaultdict(dict)
            for command, port, clock, bound, value, reference in timers[(mode, corner)]["delays"]:
                other[(command, port, clock, reference is not None)][bound] = value
            if other != per_port:
                raise ReportError(f"port delays of mode {mode} differ between {corners[0]} and {corner}")
        every = first["directions"]
        for (command, clock, high, low, referenced, limit), ports in groups.items():
            direction = "input" if command == "set_input_delay" else "output"
            setup, hold = port_slacks(timers, mode, corners, ports, direction)
            origin = "mean register clock" if referenced else "clock pin"
            note = f", at most {limit:.3f} ns" if limit is not None else ""
            rows.append([mode, port_list(ports, [name for name, way in every.items() if way == direction], direction),
                         "in" if direction == "input" else "out", clock,
                         f"{high:.3f}{note}" if high is not None else "none",
                         f"{low:.3f}" if low is not None else "none", origin, setup, hold])
    return rows


def port_slacks(timers, mode, corners, ports, direction):
    names = set(ports)
    worst = {"max": None, "min": None}
    for corner in corners:
        for bound, check, slack, end, start in timers[(mode, corner)]["slacks"]:
            if check in ("recovery", "removal"):
                continue
            port = start if direction == "input" else end
            if port not in names:
                continue
            if worst[bound] is None or slack < worst[bound][0]:
                worst[bound] = (slack, short(corner))
    return [f"{value[0]:+.3f} ({value[1]})" if value else "not timed" for value in (worst["max"], worst["min"])]


def power_text(report, run):
    total = item(report, "power", "total")
    match = re.match(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$", total["text"])
    if not match:
        raise ReportError(f"unparsed power item: {total['text']}")
    workload, corner = match.group(2), match.group(4)
    volts = re.search(r"_(\d+)p(\d+)V_", corner)
    if not volts:
        raise ReportError(f"no supply voltage in the corner name {corner}")
    supply = float(f"{volts.group(1)}.{volts.group(2)}")
    power = figure(report, "power_mw")
    rows = [
        ["total", f"{power:.2f}", f"{power / supply:.1f}"],
        ["internal", f"{figure(report, 'internal_power_mw'):.2f}", ""],
        ["switching", f"{figure(report, 'switching_power_mw'):.2f}", ""],
        ["leakage", f"{figure(report, 'leakage_power_mw'):.3f}", ""],
        ["of which clock network", f"{figure(report, 'clock_power_mw'):.2f}", ""],
        ["of which registers", f"{figure(report, 'sequential_power_mw'):.2f}", ""],
        ["of which other logic", f"{figure(report, 'combinational_power_mw'):.2f}", ""],
        ["of which SRAMs", f"{figure(report, 'macro_power_mw'):.2f}", ""],
    ]
    drops = []
    for net in ("VDD", "VSS"):
        entry = item(report, "ir", f"drop/{net}")
        found = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", entry["text"])
        if not found:
            raise ReportError(f"unparsed IR drop item: {entry['text']}")
        percent, limit, millivolts = float(found.group(1)), float(found.group(2)), float(found.group(3))
        left = limit - percent
        drops.append([f"``{net}``", entry["status"], f"{percent:.3f}", f"{millivolts:.2f}",
                      f"({float(found.group(5)):.0f}, {float(found.group(6)):.0f})", f"{limit:.1f}",
                      f"{left:.3f}", f"{left / 100 * supply * 1000:.1f}"])
    notes = need(report, "checks", "the report")["ir"].get("notes", []) + \
        report["checks"]["power"].get("notes", [])
    lines = [
        f"Power of the ``{workload}`` run of the testbench at the {short(corner)} corner ({corner}, "
        f"{figure(report, 'workload_ns') / 1000:.1f} us of activity), sign-off of run {run}:",
        "",
        rst_table(["Part", "mW", "mA"], rows),
        f"Static IR drop of run {run} at the same corner and activity ({supply:.2f} V nominal):",
        "",
        rst_table(["Net", "Status", "Drop %", "Drop mV", "Worst at um", "Limit %", "Left %", "Left mV"], drops),
        "The sign-off notes on these figures: " + "; ".join(notes) + ".",
        "",
    ]
    return "\n".join(lines)


# OUTPUT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signed", help="the layout input of the report, as the configuration names it "
                        "(by default read from signoff/NAME.toml, NAME being the report's name)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--power", required=True)
    args = parser.parse_args()

    try:
        with open(os.path.join(args.report_dir, "report.json")) as handle:
            report = json.load(handle)
        signed = need(need(report, "inputs", "the report"), args.signed or layout_input(report), "the report's inputs")
        digest = sha256(args.def_file)
        if signed != digest:
            raise ReportError(f"{args.def_file} is not the layout that this sign-off read "
                              f"(sha256 {digest[:16]} against {signed[:16]})")
        timers = {}
        for mode in MODES:
            for corner in corners_of(report, mode):
                timers[(mode, corner)] = read_timer(os.path.join(args.report_dir, "timing", mode, corner, "sta.tsv"))
        arrivals = arrival_rows(report, timers)
        budgets = budget_rows(report, timers)
        power = power_text(report, args.run)
        verdict = need(report, "verdict", "the report")
        statuses = {name: check["status"] for name, check in report["checks"].items()}
    except (ReportError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"signoff_tables: {error}")

    head = [
        f".. Generated by scripts/signoff_tables.py from the sign-off report of run {args.run}. Rerun it on a",
        ".. new sign-off rather than editing this file.",
        "",
        f"Generated by ``scripts/signoff_tables.py`` from the sign-off of run {args.run} (verdict {verdict},"
        f" layout sha256 ``{digest[:16]}``).",
        "",
    ]
    timing = head + [
        f"Register clock arrival in ns from the clock pin, sign-off timing of run {args.run} (clocks check "
        f"{statuses.get('clocks', 'missing')}, slack check {statuses.get('slack', 'missing')}). The last rows give "
        "the mean scan_clk arrival over every register, which the tester budgets count from:",
        "",
        rst_table(["Corner", "Mode", "Domain", "Sinks", "Earliest", "Mean", "Latest", "Spread"], arrivals),
        f"Port budgets as the sign-off of run {args.run} read them, with the worst slack of each group over "
        "the corners (setup, hold). A budget counted from the mean register clock starts at the mean "
        "arrival of that clock in the table above:",
        "",
        rst_table(["Mode", "Ports", "Dir", "Clock", "Max ns", "Min ns", "Counted from", "Setup slack", "Hold slack"],
                  budgets),
    ]
    with open(args.timing, "w") as handle:
        handle.write("\n".join(timing))
    with open(args.power, "w") as handle:
        handle.write("\n".join(head) + "\n" + power)


if __name__ == "__main__":
    main()
