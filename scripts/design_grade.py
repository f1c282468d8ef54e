#!/usr/bin/env python3
"""Write a speed grade's design description from design.json."""

import json
import sys

source, period, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(source) as handle:
    design = json.load(handle)

# Set the core clock's period and target, and nothing else
core = design["clocks"][0]
if core["port"] != "clk":
    sys.exit(f"design_grade: the first clock of {source} is {core['port']}, not clk")
core["period_ns"] = period
core["target_ns"] = period
text = json.dumps(design, indent=2) + "\n"

# Report the write, or that the committed copy was already current
try:
    with open(target) as handle:
        current = handle.read()
except FileNotFoundError:
    current = None
if current == text:
    print(f"design_grade: {target} is current")
else:
    with open(target, "w") as handle:
        handle.write(text)
    print(f"design_grade: wrote {target} from {source} with clk at {period} ns")
