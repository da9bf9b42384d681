#!/usr/bin/env python3
"""Holds the mean core clock arrival at the crossbar port registers of a sign-off to a reference."""

import argparse
import json
import os
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    sys.exit(f"FAIL: {message}")


def arrivals(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as source:
            figures = json.load(source)["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path} has no figures ({error})")
    found = {}
    for corner in CORNERS:
        name = f"clock_arrival_core_clk_func_{corner}_ns"
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        found[corner] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="output folder of the sign-off to judge")
    parser.add_argument("reference", help="output folder of the reference release's sign-off, or its "
                        "slow, typical and fast arrivals in ns, parted by commas")
    parser.add_argument("--tolerance-ns", type=float, default=0.1)
    args = parser.parse_args()

    measured = arrivals(args.signoff)
    if os.path.isdir(args.reference):
        reference = arrivals(args.reference)
    else:
        try:
            values = [float(value) for value in args.reference.split(",")]
        except ValueError:
            fail(f"the reference '{args.reference}' is neither a folder nor three numbers")
        if len(values) != len(CORNERS):
            fail(f"the reference '{args.reference}' gives {len(values)} arrivals, not {len(CORNERS)}")
        reference = dict(zip(CORNERS, values))
    misses = 0
    for corner in CORNERS:
        difference = measured[corner] - reference[corner]
        verdict = "ok" if abs(difference) <= args.tolerance_ns else "FAIL"
        misses += verdict == "FAIL"
        print(f"{verdict}: core_clk port arrival {corner}: {measured[corner]:.3f} ns against "
              f"{reference[corner]:.3f} ns, {difference:+.3f} ns (bound {args.tolerance_ns} ns)")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
