#!/usr/bin/env python3
"""Sets one clock's period and target, and the flow's constraint files, in a
speed grade's copy of design.json.

Usage: grade_design.py DESIGN_JSON CLOCK_PORT PERIOD_NS SDC...
Fails if the clock is not in the file, the period is not a positive number, or
a constraint file is missing.
"""
import os
import json
import sys

if len(sys.argv) < 5:
    sys.exit(__doc__)
path, port, period, sdc_files = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
missing = [file for file in sdc_files if not os.path.isfile(file)]
if missing:
    sys.exit(f"constraint files missing: {' '.join(missing)}")
if not period > 0:
    sys.exit(f"period {period} is not positive")
with open(path) as source:
    design = json.load(source)
clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    sys.exit(f"{path}: clock {port} found {len(clocks)} times")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
design["flow"]["sdc"] = sdc_files
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
