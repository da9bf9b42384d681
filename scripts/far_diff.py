#!/usr/bin/env python3
"""Netlist difference of a metal-only ECO: the endpoints whose cones changed, and the registers
added or removed, from the release's netlist difference without its edit list."""

import argparse
import sys
import tempfile

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_diff import (Netlist, Signatures, Simulation, endpoints, proven_equal, read_liberty,  # noqa: E402
                      register_key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    old_sig = Signatures(old)
    new_sig = Signatures(new)
    old_sim = Simulation(old, functions, old_sig)
    new_sim = Simulation(new, functions, new_sig)

    old_boundary = {register_key(name): name for name in old.cells if old.boundary(name)}
    new_boundary = {register_key(name): name for name in new.cells if new.boundary(name)}
    added = sorted(new_boundary[key] for key in new_boundary if key not in old_boundary)
    removed = sorted(old_boundary[key] for key in old_boundary if key not in new_boundary)

    # CHANGED ENDPOINTS
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    to_prove = []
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

    failed = []
    work = tempfile.mkdtemp(prefix="far_cone_")
    for start in range(0, len(to_prove), 400):
        part = to_prove[start:start + 400]
        bad = set(proven_equal(old, old_sig, new, new_sig, functions, [(o, n) for _, o, n in part], work))
        failed += [key for key, o, n in part if (o, n) in bad]
    changed = sorted(changed + failed)

    lines = [f"changed endpoints: {len(changed)} ({len(failed)} found by the cone check), "
             f"{len(to_prove) - len(failed)} proved equal",
             f"added registers: {len(added)}",
             f"removed registers: {len(removed)}"]
    lines += ["  endpoint " + ":".join(key) for key in changed]
    lines += ["  added " + name for name in added]
    lines += ["  removed " + name for name in removed]
    open(args.report, "w").write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines[:3]) + "\n")


if __name__ == "__main__":
    main()
