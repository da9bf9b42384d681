#!/usr/bin/env python3
"""Splits the sign-off's power by kind, clock domain and unit, and bins registers by load rate."""

import argparse
import collections
import json
import os
import re
import sys

CLOCK_PORTS = {"core_clk": "core", "rx_clk": "rx", "tx_clk": "tx", "time_clk": "time"}
SCAN_PORT = "scan_clk"
DOMAINS = ["core", "rx", "tx", "time"]
BINS = ["never", "under 1%", "1-10%", "10-50%", "over 50%"]
MATCH_TOLERANCE = 0.005

REGISTER = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_\w+$")
LOGIC = re.compile(
    r"^sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|buf|dlygate4sd[123]|ebufn|einvn|inv|mux[24]|"
    r"nand2b?|nand3b?|nand4|nor2b?|nor3|nor4|o21ai|or[234]|xnor2|xor2)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(tielo|tiehi|antennanp|fill_\d+|decap_\d+)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


# READERS

def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, 6 expected: {line.strip()[:120]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: power is not a number: {line.strip()[:120]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: total {total} is not the sum of its parts")
            if fields[0] in instances:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total}
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            if not line.startswith("set "):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                raise BreakdownError(f"{path}:{number}: unparsed activity line: {line.strip()[:120]}")
            try:
                rate, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: activity is not a number: {line.strip()[:120]}")
            activity[TCL_ESCAPE.sub(r"\1", found.group(1))] = (rate, duty)
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Returns the instances of a flat netlist as {name: (cell, {pin: net})}."""
    with open(need(path)) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise BreakdownError(f"{path}: {len(modules)} modules, a flat netlist has one")

    # Escaped names end at white space and may hold ';', so split statements with them masked.
    escaped = []

    def mask(found):
        escaped.append(found.group(0))
        return f"\x00{len(escaped) - 1}\x00"

    masked = re.sub(r"\\\S+\s", mask, text)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\x00\d+\x00|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for part in masked.split(";"):
        found = statement.match(part)
        if not found or found.group(1) in keywords:
            if re.match(r"^\s*assign\b", part):
                raise BreakdownError(f"{path}: assign statements are not read: {part.strip()[:80]}")
            continue

        def unmask(value):
            return re.sub(r"\x00(\d+)\x00", lambda index: escaped[int(index.group(1))], value)

        name = identifier(unmask(found.group(2)))
        pins = {pin: identifier(unmask(net)) for pin, net in connection.findall(found.group(3)) if net.strip()}
        instances[name] = (found.group(1), pins)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


# CLOCK TRACE

def trace_clocks(netlist):
    """Follows each clock port through muxes, gates, buffers and inverters to its sinks."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    reached = collections.defaultdict(lambda: collections.defaultdict(set))   # instance -> pin -> ports
    for port in list(CLOCK_PORTS) + [SCAN_PORT]:
        pending, seen = [port], {port}
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                cell, pins = netlist[name]
                if BUFFER.match(cell) and pin == "A":
                    out = pins.get("X") or pins.get("Y")
                elif MUX.match(cell) and pin in ("A0", "A1"):
                    out = pins.get("X")
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    out = pins.get("GCLK")
                else:
                    out = None
                reached[name][pin].add(port)
                if out and out not in seen:
                    seen.add(out)
                    pending.append(out)

    # A two-port SRAM has a clock of each domain, so only cells that pass a clock on are held to one.
    domains, through = {}, {}
    for name, by_pin in reached.items():
        cell = netlist[name][0]
        if SRAM.match(cell):
            continue
        entry = [pin for pin in ("A", "A0", "A1", "CLK") if pin in by_pin] or sorted(by_pin)
        ports = set().union(*(by_pin[pin] for pin in entry))
        functional = sorted(CLOCK_PORTS[port] for port in ports if port in CLOCK_PORTS)
        if len(functional) > 1:
            raise BreakdownError(f"{name} is reached by more than one functional clock: {', '.join(functional)}")
        domains[name] = functional[0] if functional else "scan"
        through[name] = entry[0]
    return domains, through, loads


def tree_shares(netlist, loads, tree_cells):
    """Gives each clock tree cell the units of the registers and SRAMs below it, by count."""
    below = {}

    def sinks(name):
        if name not in below:
            cell, pins = netlist[name]
            out = pins.get("GCLK") if CLOCK_GATE.match(cell) else pins.get("X") or pins.get("Y")
            found = collections.Counter()
            for load, pin in loads.get(out, []) if out else []:
                load_cell = netlist[load][0]
                if load in tree_cells and pin in ("A", "A0", "A1", "CLK"):
                    found.update(sinks(load))
                elif REGISTER.match(load_cell) and pin == "CLK" or SRAM.match(load_cell):
                    found[unit_of(load)] += 1
            below[name] = found
        return below[name]

    for name in tree_cells:
        sinks(name)
    return below


# CLASSIFICATION

def classify(name, cell, domains, through):
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SRAM.match(cell):
        return "SRAMs"
    if (BUFFER.match(cell) or MUX.match(cell)) and name in domains:
        if through[name] in ("A", "A0", "A1"):
            return "clock tree"
        return "other logic"
    if LOGIC.match(cell) or PHYSICAL.match(cell):
        return "other logic"
    raise BreakdownError(f"unknown cell kind {cell} (instance {name})")


def unit_of(name):
    if "." not in name:
        return "(top level)"
    first = name.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "", first)


def load_bin(rate):
    if rate <= 0:
        return "never"
    if rate < 0.01:
        return "under 1%"
    if rate < 0.10:
        return "1-10%"
    if rate < 0.50:
        return "10-50%"
    return "over 50%"


# TABLES

def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule,
             "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="output folder of a sign-off run")
    parser.add_argument("--out", help="reStructuredText file for the tables")
    parser.add_argument("--json", help="figures as JSON, for other scripts")
    options = parser.parse_args()
    root = options.signoff

    try:
        if not os.path.isdir(root):
            raise BreakdownError(f"missing folder {root}")
        with open(need(os.path.join(root, "report.json"))) as source:
            report = json.load(source)
        try:
            signed_mw = float(report["figures"]["power_mw"])
        except (KeyError, TypeError, ValueError):
            raise BreakdownError(f"{root}/report.json has no power_mw figure")
        instances = read_instances(os.path.join(root, "power", "instances.tsv"))
        activity = read_activity(os.path.join(root, "activity", "activity.tcl"))
        netlist = read_netlist(os.path.join(root, "layout", "final.v"))
        domains, through, loads = trace_clocks(netlist)

        frequency = {}
        for port, domain in CLOCK_PORTS.items():
            if port not in activity or activity[port][0] <= 0:
                raise BreakdownError(f"clock port {port} has no activity")
            frequency[domain] = activity[port][0] / 2

        total = sum(record["total"] for record in instances.values())
        if abs(total * 1e3 - signed_mw) > MATCH_TOLERANCE * signed_mw:
            raise BreakdownError(f"instances sum to {total * 1e3:.3f} mW, the sign-off reports {signed_mw:.3f} mW "
                                 f"(more than {MATCH_TOLERANCE:.1%} apart)")

        # Kind and unit of each instance
        kinds = collections.defaultdict(float)
        unit_kinds = collections.defaultdict(lambda: collections.defaultdict(float))
        counts = collections.Counter()
        tree_power = {}
        registers = []
        unused = []
        for name, record in instances.items():
            cell = record["cell"]
            if name not in netlist:
                if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
                    kind = "other logic"
                else:
                    raise BreakdownError(f"instance {name} ({cell}) is not in the final netlist")
            else:
                if netlist[name][0] != cell:
                    raise BreakdownError(f"instance {name} is {cell} in the power table, "
                                         f"{netlist[name][0]} in the netlist")
                kind = classify(name, cell, domains, through)
            if kind in ("clock tree", "clock gates"):
                if name in domains:
                    tree_power[name] = record["total"]
                kind = f"{kind}, {domains.get(name, 'unused')}"
            kinds[kind] += record["total"]
            counts[kind] += 1
            unit = unit_of(name)
            unit_kinds[unit][kind.split(",")[0]] += record["total"]

            if kind == "registers":
                pins = netlist[name][1]
                clock = f"{name}.CLK"
                if domains.get(name) not in DOMAINS or through[name] != "CLK":
                    # Spare flops sit with their clock tied off and no output.
                    if "Q" not in pins:
                        unused.append(record["total"])
                        continue
                    raise BreakdownError(f"register {name} is reached by no functional clock")
                for pin in (clock, f"{name}.Q"):
                    if pin not in activity:
                        raise BreakdownError(f"register {name} has no activity on {pin.rsplit('.', 1)[1]}")
                rate = activity[f"{name}.Q"][0] / frequency[domains[name]]
                registers.append({"name": name, "unit": unit, "domain": domains[name], "rate": rate,
                                  "power": record["total"], "bin": load_bin(rate)})

        # Power by kind
        order = (["registers"] + [f"clock tree, {domain}" for domain in DOMAINS + ["scan"]]
                 + [f"clock gates, {domain}" for domain in DOMAINS + ["scan", "unused"]]
                 + ["SRAMs", "other logic"])
        unknown = set(kinds) - set(order)
        if unknown:
            raise BreakdownError(f"unexpected kinds {sorted(unknown)}")
        kind_rows = [[kind, counts[kind], mw(kinds[kind]), share(kinds[kind], total)]
                     for kind in order if counts[kind]]
        kind_rows.append(["total", sum(counts.values()), mw(total), "100.0%"])
        clock_tree = sum(value for kind, value in kinds.items() if kind.startswith("clock tree"))
        clock_gates = sum(value for kind, value in kinds.items() if kind.startswith("clock gates"))

        # Power by unit
        columns = ["registers", "clock tree", "clock gates", "SRAMs", "other logic"]
        unit_rows = []
        for unit, values in sorted(unit_kinds.items(), key=lambda item: -sum(item[1].values())):
            whole = sum(values.values())
            unit_rows.append([unit] + [mw(values.get(column, 0.0)) for column in columns]
                             + [mw(whole), share(whole, total)])

        # Clock tree by the units it feeds
        below = tree_shares(netlist, loads, set(tree_power))
        fed = collections.defaultdict(float)
        for name, power in tree_power.items():
            sinks = below[name]
            whole = sum(sinks.values())
            if not whole:
                fed["(no sink)"] += power
                continue
            for unit, count in sinks.items():
                fed[unit] += power * count / whole
        fed_rows = [[unit, mw(value), share(value, clock_tree + clock_gates)]
                    for unit, value in sorted(fed.items(), key=lambda item: -item[1])]

        # Registers by load rate
        by_bin = {name: [] for name in BINS}
        for register in registers:
            by_bin[register["bin"]].append(register)
        bin_rows = []
        for name in BINS:
            members = by_bin[name]
            units = collections.Counter(register["unit"] for register in members).most_common(3)
            bin_rows.append([name, len(members), mw(sum(register["power"] for register in members)),
                             ", ".join(f"{unit} {count}" for unit, count in units) or "-"])
        bin_rows.append(["all clocked", len(registers), mw(sum(register["power"] for register in registers)), ""])

        # Registers by domain
        domain_rows = []
        for domain in DOMAINS:
            members = [register for register in registers if register["domain"] == domain]
            power = sum(register["power"] for register in members)
            domain_rows.append([domain, len(members), mw(power), share(power, kinds["registers"])])

        per_unit = collections.defaultdict(list)
        for register in registers:
            per_unit[register["unit"]].append(register)
        register_unit_rows = []
        for unit, members in sorted(per_unit.items(), key=lambda item: -len(item[1])):
            idle = [register for register in members if register["rate"] < 0.01]
            register_unit_rows.append([unit, len(members), mw(sum(register["power"] for register in members)),
                                       len(idle), share(len(idle), len(members)),
                                       mw(sum(register["power"] for register in idle))])
    except BreakdownError as error:
        sys.exit(f"power_breakdown: {error}")

    frequencies = ", ".join(f"{domain} {frequency[domain] / 1e6:.2f} MHz" for domain in DOMAINS)
    text = "\n".join([
        rst_table("Power by kind", ["kind", "instances", "mW", "share"], kind_rows),
        rst_table("Power by unit (mW)", ["unit"] + columns + ["total", "share"], unit_rows),
        rst_table("Clock tree and gates by the units they feed", ["unit", "mW", "share"], fed_rows),
        rst_table("Registers by domain", ["domain", "registers", "mW", "share"], domain_rows),
        rst_table("Registers by load rate", ["load rate", "registers", "mW", "units with most"], bin_rows),
        rst_table("Registers by unit", ["unit", "registers", "mW", "under 1%", "share", "mW under 1%"],
                  register_unit_rows),
        "Each clock tree cell's power is shared among the units by the number of register and SRAM "
        "clock pins that it drives, directly or through the cells below it.\n",
        f"Load rate is the toggle rate of a register's Q over its domain's clock ({frequencies}). "
        f"{len(unused)} unused spare registers ({mw(sum(unused))} mW) are counted with the registers "
        f"by kind and left out of the load rate tables.\n",
    ])
    if options.out:
        with open(options.out, "w") as target:
            target.write(text)

    rarely = [register for register in registers if register["rate"] < 0.01]
    figures = {
        "power_mw": total * 1e3, "signoff_power_mw": signed_mw,
        "kinds_mw": {kind: value * 1e3 for kind, value in kinds.items()},
        "clock_tree_mw": clock_tree * 1e3, "clock_gates_mw": clock_gates * 1e3,
        "registers": len(registers), "registers_under_1pct": len(rarely),
        "registers_under_1pct_mw": sum(register["power"] for register in rarely) * 1e3,
        "bins": {name: len(by_bin[name]) for name in BINS},
    }
    if options.json:
        with open(options.json, "w") as target:
            json.dump(figures, target, indent=2)

    print(f"total {total * 1e3:.3f} mW (sign-off {signed_mw:.3f} mW)")
    print(f"registers {mw(kinds['registers'])} mW, clock tree {mw(clock_tree)} mW, "
          f"clock gates {mw(clock_gates)} mW, SRAMs {mw(kinds['SRAMs'])} mW, "
          f"other logic {mw(kinds['other logic'])} mW")
    print(f"{len(rarely)} of {len(registers)} clocked registers load in under 1% of cycles "
          f"({figures['registers_under_1pct_mw']:.3f} mW), {len(by_bin['never'])} never")


if __name__ == "__main__":
    main()
