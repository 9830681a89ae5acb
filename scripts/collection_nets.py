#!/usr/bin/env python3
"""Holds every net of the drain's collection to a share of its slew and load limits, from collection_nets.tcl's lines."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="output of scripts/collection_nets.tcl")
parser.add_argument("--liberty", required=True, help="the slow standard-cell Liberty, whose limits bind")
parser.add_argument("--bar", type=float, required=True, help="largest share of each limit, for example 0.70")
parser.add_argument("--worst", type=int, default=5)
args = parser.parse_args()

# LIMITS
text = open(args.liberty).read()
default_slew = float(re.search(r"default_max_transition\s*:\s*([\d.]+)", text).group(1))
slew_limits = {}
load_limits = {}
for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
    for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", cell.group(2), re.S):
        body = pin.group(2)
        found = re.search(r"max_capacitance\s*:\s*([\d.]+)", body)
        if found:
            load_limits[(cell.group(1), pin.group(1))] = 1000.0 * float(found.group(1))
        found = re.search(r"max_transition\s*:\s*([\d.]+)", body)
        slew_limits[(cell.group(1), pin.group(1))] = float(found.group(1)) if found else default_slew

# NETS
rows = []
lines = open(args.report).read().splitlines()
counted = None
kind = "collection nets"
for line in lines:
    if line.startswith("NETS "):
        counted = int(line.split()[1])
        if "(all nets" in line:
            kind = "nets driven by a standard cell"
    if not line.startswith("NET "):
        continue
    fields = line.split()
    if len(fields) != 6:
        sys.exit("FAIL: unparsed line: " + line)
    name, cell, port, slew, load = fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])
    key = (cell, port)
    if key not in load_limits:
        sys.exit("FAIL: no load limit for %s/%s in the Liberty" % key)
    slew_limit = slew_limits.get(key, default_slew)
    rows.append((name, cell, port, slew, slew / slew_limit, load, load / load_limits[key]))
if counted is None or counted != len(rows) or not rows:
    sys.exit("FAIL: the report lists %s nets and holds %d lines" % (counted, len(rows)))

# RESULT
for index, title in ((4, "slew"), (6, "load")):
    print("Worst %s, share of the limit" % title)
    for row in sorted(rows, key=lambda row: -row[index])[:args.worst]:
        print("  %5.1f%%  %-50s %s/%s  slew %.3f ns  load %.1f fF" % (100 * row[index], row[0], row[1], row[2], row[3], row[5]))
over = [row for row in rows if row[4] > args.bar or row[6] > args.bar]
worst_slew = max(row[4] for row in rows)
worst_load = max(row[6] for row in rows)
status = "PASS" if not over else "FAIL"
print("%s %s: %d, worst slew %.1f%%, worst load %.1f%%, %d over %.0f%%"
      % (status, kind, len(rows), 100 * worst_slew, 100 * worst_load, len(over), 100 * args.bar))
sys.exit(0 if not over else 1)
