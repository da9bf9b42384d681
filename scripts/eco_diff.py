#!/usr/bin/env python3
"""Netlist difference of a functional ECO, written as an edit list for the layout stage.

Usage: eco_diff.py OLD_SYNTH NEW_SYNTH ROUTED LIBERTY.. -o EDITS.tcl [--report REPORT.txt]

OLD_SYNTH is the netlist that the released layout was built from, NEW_SYNTH the netlist of the
patched RTL from the same synthesis script, and ROUTED the netlist written from the released
layout. Every input pin of a register, clock gate or macro, and every output port, is an
endpoint. An endpoint whose fan-in cone differs between the two synthesized netlists is
rebuilt from the new netlist. Sub-cones that the old netlist already has, and whose driver is
still in the layout, are reused.
"""

import argparse
import hashlib
import os
import random
import subprocess
import tempfile
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(sg13g2_(s?df\w+|dl[hl]\w+|s?lgcp\w*)|RM_\w+)$")
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


# NETLIST READER

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    outputs = defaultdict(set)
    functions = {}                      # (cell, pin) -> Liberty function
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return outputs, functions


def compile_function(text):
    # Liberty's !, *, +, ^ and juxtaposition, as a Python expression over pattern words.
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()']", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_start and previous is not None and (previous == ")" or previous == "'" or re.match(r"\w", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "'":
            raise SystemExit("eco_diff: postfix complement in " + text)
        elif re.match(r"\w", token):
            out.append("v[%r]" % token)
        else:
            out.append(token)
        previous = token
    return compile("".join(out), text, "eval")


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}                     # name -> (type, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                    # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)      # net -> [(cell, pin)] or [("port", name)]
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in self.statements(body):
            self.take(statement, outputs)

    @staticmethod
    def statements(body):
        # Escaped names may hold ';', so a statement ends at a ';' outside an escaped name.
        start = 0
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    def take(self, statement, outputs):
        if not statement or statement.startswith("endmodule"):
            return
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire"):
            self.declare(head, statement)
            return
        if head == "assign":
            raise SystemExit("eco_diff: assign statements are not expected: " + statement[:80])
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit("eco_diff: unread statement: " + statement[:120])
        cell_type = match.group(1)
        name = unescape(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if net.strip():
                pins[pin] = unescape(net)
        self.cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in outputs.get(cell_type, ()):
                if net in self.driver:
                    raise SystemExit(f"eco_diff: {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def declare(self, kind, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        names = [unescape(item) for item in re.split(r",\s*", match.group(4).strip()) if item.strip()]
        if kind == "wire":
            return
        for base in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [base]
            for bit in bits:
                if kind == "input":
                    self.inputs.add(bit)
                    self.driver[bit] = ("port", bit)
                else:
                    self.outputs.add(bit)
                    self.loads[bit].append(("port", bit))

    def boundary(self, name):
        return name in self.cells and BOUNDARY.match(self.cells[name][0]) is not None


def register_key(name):
    # Synthesis adds the register kind after '$', which an added enable or reset can change.
    return name.split("$", 1)[0]


def kind(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


# CONE SIGNATURES

class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.keys = {name: register_key(name) for name in netlist.cells if netlist.boundary(name)}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending, value = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                self.memo[current] = value
                stack.pop()
        return self.memo[net]

    def evaluate(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            return [], "undriven"
        cell, pin = driver
        if cell == "port":
            return [], "port:" + pin
        cell_type, pins = netlist.cells[cell]
        if cell_type in TIE:
            return [], "const:" + TIE[cell_type]
        if netlist.boundary(cell):
            return [], f"seq:{self.keys[cell]}:{pin}"
        inputs = sorted((name, value) for name, value in pins.items() if name != pin)
        if TRANSPARENT.match(cell_type):
            source = inputs[0][1]
            if source not in self.memo:
                return [source], None
            return [], self.memo[source]
        pending = [value for _, value in inputs if value not in self.memo]
        if pending:
            return pending, None
        text = kind(cell_type) + "." + pin + "(" + ",".join(f"{name}={self.memo[value]}" for name, value in inputs) + ")"
        return [], "g:" + hashlib.sha1(text.encode()).hexdigest()[:20]


def endpoints(netlist):
    result = {}
    for name, (cell_type, pins) in netlist.cells.items():
        if not netlist.boundary(name):
            continue
        for pin, net in pins.items():
            if (name, pin) in netlist.loads.get(net, ()) and pin not in ("CLK", "A_CLK", "B_CLK"):
                result[(register_key(name), pin)] = (name, net)
    for port in netlist.outputs:
        result[("port", port)] = ("port", port)
    return result


# RANDOM PATTERNS

BLOCK = 512
BIASES = [(1, "or"), (2, "or"), (3, "or"), (5, "or"), (2, "and"), (3, "and"), (5, "and"), (1, "and")]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    # Blocks of patterns with a leaf's ones at about 1/2, 3/4, 7/8, 31/32, 1/4, 1/8 and 1/32, so
    # that wide gates switch in some block.
    generator = random.Random(name)
    value = 0
    for words, how in BIASES:
        block = generator.getrandbits(BLOCK)
        for _ in range(words - 1):
            other = generator.getrandbits(BLOCK)
            block = block | other if how == "or" else block & other
        value = (value << BLOCK) | block
    return value


class Simulation:
    def __init__(self, netlist, functions, signatures):
        self.netlist = netlist
        self.functions = functions
        self.signatures = signatures
        self.memo = {}
        self.code = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending, value = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                self.memo[current] = value
                stack.pop()
        return self.memo[net]

    def evaluate(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            return [], 0
        cell, pin = driver
        if cell == "port":
            return [], leaf_value("port:" + pin)
        cell_type, pins = netlist.cells[cell]
        if cell_type in TIE:
            return [], MASK if TIE[cell_type] == "1" else 0
        if netlist.boundary(cell):
            if pin == "Q_N":
                return [], MASK ^ leaf_value(f"seq:{self.signatures.keys[cell]}:Q")
            return [], leaf_value(f"seq:{self.signatures.keys[cell]}:{pin}")
        inputs = {name: value for name, value in pins.items() if name != pin}
        pending = [value for value in inputs.values() if value not in self.memo]
        if pending:
            return pending, None
        key = (cell_type, pin)
        if key not in self.code:
            if key not in self.functions:
                raise SystemExit(f"eco_diff: no function for {cell_type}/{pin}")
            self.code[key] = compile_function(self.functions[key])
        values = {name: self.memo[value] for name, value in inputs.items()}
        return [], eval(self.code[key], {"v": values}) & MASK


def biased(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64


# PROOF OF NEARLY CONSTANT CONES

def leaf_id(netlist, signatures, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven"
    cell, pin = driver
    if cell == "port":
        return "port:" + pin
    return f"seq:{signatures.keys[cell]}:{pin}"


class Blif:
    """Cones of one netlist as a BLIF model, with leaves named by their register or port."""

    def __init__(self, netlist, signatures, functions):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.names = {}
        self.seen = set()
        self.leaves = set()
        self.lines = []
        self.outputs = []

    def name_of(self, net):
        if net not in self.names:
            self.names[net] = f"n{len(self.names)}"
        return self.names[net]

    def add(self, root, output):
        netlist = self.netlist
        stack = [root]
        while stack:
            net = stack.pop()
            if net in self.seen:
                continue
            self.seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port" or netlist.boundary(driver[0]):
                identity = leaf_id(netlist, self.signatures, net)
                if identity.endswith(":Q_N"):
                    leaf = "L" + hashlib.sha1(identity[:-4].encode() + b":Q").hexdigest()[:16]
                    self.lines.append(f".names {leaf} {self.name_of(net)}\n0 1")
                else:
                    leaf = "L" + hashlib.sha1(identity.encode()).hexdigest()[:16]
                    self.lines.append(f".names {leaf} {self.name_of(net)}\n1 1")
                self.leaves.add(leaf)
                continue
            cell, pin = driver
            cell_type, pins = netlist.cells[cell]
            if cell_type in TIE:
                self.lines.append(f".names {self.name_of(net)}" + ("\n1" if TIE[cell_type] == "1" else ""))
                continue
            inputs = sorted((name, value) for name, value in pins.items() if name != pin)
            if TRANSPARENT.match(cell_type):
                self.lines.append(f".names {self.name_of(inputs[0][1])} {self.name_of(net)}\n1 1")
                stack.append(inputs[0][1])
                continue
            code = compile_function(self.functions[(cell_type, pin)])
            rows = []
            for combination in range(1 << len(inputs)):
                values = {name: (MASK if combination >> index & 1 else 0) for index, (name, _) in enumerate(inputs)}
                if eval(code, {"v": values}) & 1:
                    rows.append("".join("1" if combination >> index & 1 else "0" for index in range(len(inputs))) + " 1")
            header = ".names " + " ".join(self.name_of(value) for _, value in inputs) + " " + self.name_of(net)
            self.lines.append(header + ("\n" + "\n".join(rows) if rows else ""))
            stack.extend(value for _, value in inputs)
        self.lines.append(f".names {self.name_of(root)} {output}\n1 1")
        self.outputs.append(output)

    def write(self, path, leaves):
        with open(path, "w") as handle:
            handle.write(f".model cone\n.inputs {' '.join(sorted(leaves))}\n.outputs {' '.join(self.outputs)}\n")
            handle.write("\n".join(self.lines) + "\n.end\n")


def proven_equal(old, old_sig, new, new_sig, functions, pairs, work):
    """Proves each (net of the first netlist, net of the second) pair equal; gives the pairs that are not."""
    if not pairs:
        return []
    old_blif = Blif(old, old_sig, functions)
    new_blif = Blif(new, new_sig, functions)
    for index, (old_net, new_net) in enumerate(pairs):
        old_blif.add(old_net, f"e{index}")
        new_blif.add(new_net, f"e{index}")
    leaves = old_blif.leaves | new_blif.leaves
    old_blif.write(f"{work}/old.blif", leaves)
    new_blif.write(f"{work}/new.blif", leaves)
    result = subprocess.run(["yosys-abc", "-c", f"cec {work}/old.blif {work}/new.blif"],
                            capture_output=True, text=True, timeout=1800)
    if "Networks are equivalent" in result.stdout:
        return []
    if "NOT EQUIVALENT" not in result.stdout:
        raise SystemExit("eco_diff: no answer from the cone check:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    if len(pairs) == 1:
        return list(pairs)
    half = len(pairs) // 2
    return (proven_equal(old, old_sig, new, new_sig, functions, pairs[:half], work)
            + proven_equal(old, old_sig, new, new_sig, functions, pairs[half:], work))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("routed")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    old_sig = Signatures(old)
    new_sig = Signatures(new)
    old_sim = Simulation(old, functions, old_sig)
    new_sim = Simulation(new, functions, new_sig)

    old_boundary = {register_key(name): name for name in old.cells if old.boundary(name)}
    new_boundary = {register_key(name): name for name in new.cells if new.boundary(name)}
    routed_boundary = {register_key(name): name for name in routed.cells if routed.boundary(name)}
    for key, name in old_boundary.items():
        if key not in routed_boundary:
            raise SystemExit(f"eco_diff: register {name} of the old netlist is not in the layout")
    added = sorted(key for key in new_boundary if key not in old_boundary)
    removed = sorted(key for key in old_boundary if key not in new_boundary)

    # CHANGED ENDPOINTS
    # An endpoint has changed when its random patterns differ. One whose patterns are nearly
    # constant says little, so it also counts as changed when its cone's structure differs.
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    to_prove = []
    work = tempfile.mkdtemp(prefix="eco_cone_")
    for key, (cell, net) in sorted(new_ends.items()):
        if key not in old_ends:
            changed.append(key)
            continue
        old_net = old_ends[key][1] if old_ends[key][0] != "port" else key[1]
        new_net = net if cell != "port" else key[1]
        if new_sig.of(new_net) == old_sig.of(old_net):
            continue
        if new_sim.of(new_net) != old_sim.of(old_net):
            changed.append(key)
            continue
        to_prove.append((key, old_net, new_net))

    # Endpoints whose cones differ in structure but agree on every pattern are proved, in
    # batches that are split where a batch fails.
    failed = []
    batch = 400
    for start in range(0, len(to_prove), batch):
        part = to_prove[start:start + batch]
        pairs = [(old_net, new_net) for _, old_net, new_net in part]
        bad = set(proven_equal(old, old_sig, new, new_sig, functions, pairs, work))
        failed += [key for key, old_net, new_net in part if (old_net, new_net) in bad]
    changed = sorted(changed + failed)
    proved = len(to_prove) - len(failed)

    # REUSABLE NETS OF THE LAYOUT
    # Repair in the layout moves inversions along nets, so a net of the layout serves only where
    # its own cone, read from the routed netlist, matches the new net's patterns and is then
    # proved equal to it. Nearly constant nets are built anew.
    routed_sig = Signatures(routed)
    routed_sim = Simulation(routed, functions, routed_sig)
    by_value = {}
    for net, (cell, pin) in sorted(routed.driver.items()):
        if cell == "port":
            found = ("port", pin)
        elif routed.boundary(cell):
            found = ("pin", cell, pin)
        elif TRANSPARENT.match(routed.cells[cell][0]) or routed.cells[cell][0] in TIE:
            continue
        else:
            found = ("pin", cell, pin)
        value = routed_sim.of(net)
        if not biased(value):
            by_value.setdefault(value, (found, net))

    refused = set()
    matched = {}

    def reusable(net):
        value = new_sim.of(net)
        if biased(value) or value not in by_value or value in refused:
            return None
        found, routed_net = by_value[value]
        matched[net] = (routed_net, value)
        return found

    while True:
        # NEW CELLS
        new_cells = {}                      # new netlist cell -> eco name
        connections = []                    # (eco cell, pin, net reference)
        counter = [0]

        def reference(net):
            found = reusable(net)
            if found is not None:
                return found
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_diff: {net} has no driver in the new netlist")
            cell, pin = driver
            if cell == "port":
                return ("port", pin)
            if new.boundary(cell):
                key = register_key(cell)
                if key in old_boundary:
                    return ("pin", routed_boundary[key], pin)
                return ("new", f"eco_{key}_{pin}")
            cell_type, pins = new.cells[cell]
            if TRANSPARENT.match(cell_type):
                source = [value for name, value in pins.items() if name != pin][0]
                return reference(source)
            if cell not in new_cells:
                counter[0] += 1
                new_cells[cell] = f"eco_cell_{counter[0]}"
                for name, value in sorted(pins.items()):
                    if name == pin:
                        continue
                    connections.append((new_cells[cell], name, reference(value)))
            return ("new", f"{new_cells[cell]}_{pin}")

        rewired = []                        # (layout cell or port, pin, net reference)
        for key in changed:
            cell, net = new_ends[key]
            if cell == "port":
                rewired.append(("port", key[1], reference(key[1])))
                continue
            target = new_boundary[key[0]]
            reference_value = reference(net)
            if key[0] in old_boundary:
                rewired.append((routed_boundary[key[0]], key[1], reference_value))
            else:
                connections.append((target, key[1], reference_value))


        pairs = [(routed_net, net) for net, (routed_net, value) in matched.items()]
        bad = set(proven_equal(routed, routed_sig, new, new_sig, functions, pairs, work))
        if not bad:
            break
        refused.update(matched[net][1] for routed_net, net in bad)
        matched.clear()

    # SIBLINGS OF ADDED REGISTERS
    # An added register takes its clock, reset and scan enable from a kept register of the same
    # clock and reset, of its own unit where it has any. The layout stage picks the nearest.
    siblings = {}
    for key in added:
        name = new_boundary[key]
        cell_type, pins = new.cells[name]
        clock = new_sig.of(pins["CLK"])
        reset = new_sig.of(pins["RESET_B"]) if "RESET_B" in pins else None
        unit = name.split(".", 1)[0]
        same_unit = []
        others = []
        for other_key, other in sorted(new_boundary.items()):
            if other_key not in old_boundary:
                continue
            other_type, other_pins = new.cells[other]
            if not re.match(r"sg13g2_df", other_type):
                continue
            if "CLK" not in other_pins or new_sig.of(other_pins["CLK"]) != clock:
                continue
            if reset is not None and ("RESET_B" not in other_pins or new_sig.of(other_pins["RESET_B"]) != reset):
                continue
            (same_unit if other.split(".", 1)[0] == unit else others).append(routed_boundary[other_key])
        if not same_unit and not others:
            raise SystemExit(f"eco_diff: no kept register shares the clock and reset of {name}")
        siblings[name] = same_unit or others

    write_edits(args.output, new, added, removed, new_boundary, old_boundary, routed_boundary,
                new_cells, connections, rewired, siblings)

    summary = [
        f"changed endpoints: {len(changed)} ({len(failed)} found by the cone check), {proved} proved equal",
        f"added registers: {len(added)}",
        f"removed registers: {len(removed)}",
        f"added cells: {len(new_cells)}",
    ]
    summary += ["  endpoint " + ":".join(key) for key in changed]
    summary += [f"  added {new_boundary[key]}, {len(siblings[new_boundary[key]])} kept registers of its clock and reset" for key in added]
    summary += ["  removed " + old_boundary[key] for key in removed]
    text = "\n".join(summary) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write("\n".join(summary[:4]) + "\n")


def new_net_of_port(netlist, port):
    # An output port is driven by the net of its own name.
    return port


def tcl(value):
    return "{" + value + "}"


def escape_name(name):
    # The layout keeps brackets that are part of a name escaped.
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_edits(path, new, added, removed, new_boundary, old_boundary, routed_boundary,
                new_cells, connections, rewired, siblings):
    def ref(value):
        if value[0] == "pin":
            return f"{{pin {tcl(escape_name(value[1]))} {value[2]}}}"
        if value[0] == "port":
            return f"{{port {tcl(value[1])}}}"
        if value[0] == "const":
            return f"{{const {value[1]}}}"
        return f"{{new {tcl(escape_name(value[1]))}}}"

    lines = ["# Generated by scripts/eco_diff.py from the old and new synthesized netlists.", ""]
    lines.append("set eco_removed {")
    for key in removed:
        lines.append("    " + tcl(escape_name(routed_boundary[key])))
    lines.append("}")
    lines.append("set eco_registers {")
    for key in added:
        name = new_boundary[key]
        cell_type, pins = new.cells[name]
        candidates = " ".join(tcl(escape_name(other)) for other in siblings[name])
        lines.append(f"    {{{tcl(escape_name(name))} {cell_type} {{{candidates}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell, eco_name in sorted(new_cells.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        cell_type, pins = new.cells[cell]
        outputs = [pin for pin, net in pins.items() if new.driver.get(net) == (cell, pin)]
        lines.append(f"    {{{eco_name} {cell_type} {{{' '.join(outputs)}}}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for cell, pin, value in connections:
        lines.append(f"    {{{tcl(escape_name(cell))} {pin} {ref(value)}}}")
    # Outputs of added registers drive nets of their own.
    for key in added:
        name = new_boundary[key]
        cell_type, pins = new.cells[name]
        for pin, net in pins.items():
            if new.driver.get(net) == (name, pin):
                lines.append(f"    {{{tcl(escape_name(name))} {pin} {{new {tcl(escape_name(f'eco_{key}_{pin}'))}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for cell, pin, value in rewired:
        lines.append(f"    {{{tcl(escape_name(cell))} {pin} {ref(value)}}}")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
