#!/usr/bin/env python3
"""Sets one clock's period and target in a speed grade's copy of design.json.

Usage: grade_design.py DESIGN_JSON CLOCK_PORT PERIOD_NS
Fails if the clock is not in the file, or the period is not a positive number.
"""
import json
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
path, port, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
if not period > 0:
    sys.exit(f"period {period} is not positive")
with open(path) as source:
    design = json.load(source)
clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    sys.exit(f"{path}: clock {port} found {len(clocks)} times")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
