#!/usr/bin/env python3
"""Writes a speed grade's design description: a revision's own, with the grade's clock periods."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the revision's design description")
parser.add_argument("--clock", action="append", required=True, metavar="PORT=NS", help="a clock port and its period")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as text:
    design = json.load(text)

# CLOCKS
# The bench and the power workload run at the described period, which is also the target.
periods = dict(item.split("=", 1) for item in args.clock)
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = float(periods.pop(clock["port"]))
        clock["target_ns"] = clock["period_ns"]
if periods:
    sys.exit("grade_design.py: %s has no clock %s" % (args.design, ", ".join(sorted(periods))))

with open(args.out, "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
print("wrote %s with %s" % (args.out, ", ".join("%s at %g ns" % (c["port"], c["period_ns"]) for c in design["clocks"])))
