#!/usr/bin/env python3
"""Slack of each path class's worst endpoint at global route against the sign-off slack of the same endpoint."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--classes", nargs="+", required=True, help="path_classes.tcl logs, one per mode")
parser.add_argument("--signoff", nargs="+", required=True, metavar="MODE=TSV",
                    help="sign-off's sta.tsv of the slow corner for each mode")
args = parser.parse_args()

# SIGN-OFF SLACKS
# A max line holds the check, the slack, the endpoint pin and the startpoint pin.
signoff = {}
for item in args.signoff:
    mode, path = item.split("=", 1)
    slacks = signoff.setdefault(mode, {})
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 6:
                sys.exit("class_loss.py: unread slack line in %s: %s" % (path, line.strip()))
            key = fields[5]
            slacks[key] = min(slacks.get(key, float("inf")), float(fields[4]))

# CLASSES AT GLOBAL ROUTE
pattern = re.compile(r"^CLASS (\S+)\s+max\s+(\S+)\s+(-?[0-9.]+)\s+(\S+) -> (\S+)$")
rows = []
for path in args.classes:
    with open(path) as text:
        for line in text:
            match = pattern.match(line.strip())
            if not match:
                continue
            mode, name, slack, start, end = match.groups()
            if name == "any" or mode not in signoff:
                continue
            if end not in signoff[mode]:
                if float(slack) < 5.0:
                    sys.exit("class_loss.py: %s endpoint %s has no sign-off slack" % (name, end))
                continue
            rows.append((mode, name, float(slack), signoff[mode][end], end))
if not rows:
    sys.exit("class_loss.py: no class matched a sign-off endpoint")

print("%-6s %-15s %9s %9s %7s  %s" % ("mode", "class", "route", "sign-off", "loss", "endpoint"))
for mode, name, route, final, end in rows:
    print("%-6s %-15s %9.3f %9.3f %7.3f  %s" % (mode, name, route, final, route - final, end))
