#!/usr/bin/env python3
"""Reads the idle power figure of a sign-off power run and holds it to a bound."""

import argparse
import json
import os
import subprocess
import sys


def fail(message):
    sys.exit(f"idle_power: {message}")


def power_figure(folder, workload, whole_run):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as source:
            report = json.load(source)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")

    check = (report.get("checks") or {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({check.get('status')})")
    items = {item.get("name"): item for item in check.get("items", [])}
    total = items.get("total", {}).get("text", "")
    # The item reads "93.96 mW on the run test=workload, mode func, corner ...".
    if f"on the run {workload}," not in total:
        fail(f"{path}: the power was not taken on the run {workload} ({total or 'no total item'})")
    if not whole_run and not any(note.startswith("activity is counted from") for note in check.get("notes", [])):
        fail(f"{path}: the power covers the whole run, not a window of it")
    try:
        return float(report["figures"]["power_mw"]), total
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no power_mw figure")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="output folder of the idle power run")
    bound = parser.add_mutually_exclusive_group(required=True)
    bound.add_argument("--max-mw", type=float, help="bound in mW")
    bound.add_argument("--reference-mw", type=float, help="reference idle power in mW, with --share")
    bound.add_argument("--reference", help="output folder of the reference idle power run, with --share")
    parser.add_argument("--share", help="allowed share of the reference, such as 0.6 or 60%%")
    parser.add_argument("--workload", default="test=idle", help="run name that the power must come from")
    parser.add_argument("--whole-run", action="store_true", help="accept power over a whole run, with no window")
    parser.add_argument("--breakdown", action="store_true", help="also print the power by kind")
    options = parser.parse_args()

    if options.max_mw is not None:
        if options.share is not None:
            fail("--share goes with a reference, not with --max-mw")
        limit, basis = options.max_mw, f"{options.max_mw:.3f} mW"
    else:
        if options.share is None:
            fail("a reference needs --share")
        try:
            share = float(options.share.rstrip("%"))
        except ValueError:
            fail(f"share {options.share} is not a number")
        if options.share.endswith("%") or share > 1:
            share /= 100
        if options.reference:
            reference, _ = power_figure(options.reference, options.workload, options.whole_run)
        else:
            reference = options.reference_mw
        if reference <= 0:
            fail(f"reference power {reference} mW is not positive")
        limit, basis = reference * share, f"{share:.0%} of {reference:.3f} mW"

    figure, text = power_figure(options.signoff, options.workload, options.whole_run)
    print(f"idle power {figure:.3f} mW ({text})")
    if options.breakdown:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.py")
        result = subprocess.run([sys.executable, script, options.signoff], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"no breakdown: {result.stderr.strip() or result.stdout.strip()}")
        sys.stdout.write(result.stdout)

    if figure > limit:
        fail(f"idle power {figure:.3f} mW is over the bound of {limit:.3f} mW ({basis})")
    print(f"within the bound of {limit:.3f} mW ({basis})")


if __name__ == "__main__":
    main()
