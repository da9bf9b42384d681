#!/usr/bin/env python3
"""Writes a release's design description with the idle testbench in place of its own bench."""

import argparse
import json
import os
import re
import sys

INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.MULTILINE)


def fail(message):
    sys.exit(f"idle_design: {message}")


def include_dirs(bench_files, search_dirs):
    # Follow `include lines, nested ones too, and give each folder that resolves one.
    found = []
    pending = list(bench_files)
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(path) as source:
            text = source.read()
        for name in INCLUDE.findall(text):
            for folder in [os.path.dirname(path) or "."] + search_dirs:
                candidate = os.path.normpath(os.path.join(folder, name))
                if os.path.isfile(candidate):
                    break
            else:
                fail(f"{path} includes {name}, which is in none of {', '.join(search_dirs) or 'its own folder'}")
            if os.path.normpath(folder) not in found:
                found.append(os.path.normpath(folder))
            pending.append(candidate)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the release")
    parser.add_argument("--bench", action="append", default=None,
                        help="testbench file, repeated for more (default tests/bench/idle_tb.sv)")
    parser.add_argument("--inc", action="append", default=[], help="extra include folder of the testbench")
    parser.add_argument("--top", default="fc_port_idle_tb")
    parser.add_argument("--plusargs", default="+test=idle")
    parser.add_argument("--out", help="output file (default stdout)")
    options = parser.parse_args()

    if not os.path.isfile(options.design):
        fail(f"no design description {options.design}")
    try:
        with open(options.design) as source:
            design = json.load(source)
    except json.JSONDecodeError as error:
        fail(f"{options.design}: {error}")
    if not isinstance(design.get("bench"), dict):
        fail(f"{options.design} has no bench entry")

    bench_files = options.bench or ["tests/bench/idle_tb.sv"]
    for path in bench_files:
        if not os.path.isfile(path):
            fail(f"testbench file {path} does not exist")
    for folder in options.inc:
        if not os.path.isdir(folder):
            fail(f"include folder {folder} does not exist")

    search_dirs = options.inc + list(design["bench"].get("inc") or []) + list(design.get("inc") or [])
    inc = list(options.inc)
    for folder in include_dirs(bench_files, search_dirs):
        if folder not in inc:
            inc.append(folder)

    # Replace only what names the bench and its runs; seconds, defines and timescale stay.
    bench = dict(design["bench"])
    bench["top"] = options.top
    bench["files"] = bench_files
    bench["inc"] = inc
    bench["data"] = []
    bench["plusargs"] = [options.plusargs]
    design["bench"] = bench

    text = json.dumps(design, indent=2) + "\n"
    if options.out:
        with open(options.out, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
