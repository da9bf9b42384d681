#!/usr/bin/env python3
"""Writes the design description of the patched copy: the same design, its files under COPY, and
any further bench runs that the patch adds."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
extra_runs = sys.argv[3:]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["bench"]["plusargs"] += [run for run in extra_runs if run not in design["bench"]["plusargs"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
