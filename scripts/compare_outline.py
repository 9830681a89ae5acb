#!/usr/bin/env python3
"""Compares what a top level sees of two layouts of one block: die, pins, macros, TopMetal1 straps and abstract pins."""

import argparse
import re
import sys


def section(text, name):
    found = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
    if not found:
        sys.exit("FAIL: no %s section" % name)
    return found.group(1)


def read_def(path):
    text = open(path).read()
    die = re.search(r"\nDIEAREA (.*?) ;", text)
    if not die:
        sys.exit("FAIL: no DIEAREA in %s" % path)
    pins = {}
    for statement in section(text, "PINS").split(";")[:-1]:
        name = re.search(r"- (\S+)", statement)
        if name:
            pins[name.group(1)] = " ".join(statement.split()[2:])
    macros = {}
    for statement in section(text, "COMPONENTS").split(";")[:-1]:
        fields = statement.split()
        if len(fields) > 2 and fields[2].startswith("RM_"):
            macros[fields[1]] = " ".join(fields[2:])
    return die.group(1), pins, macros, text


def top_straps(text):
    """TopMetal1 wires of the supply nets, as sorted lines."""
    straps = []
    for net in re.finditer(r"\n    - (\S+)(.*?);", section(text, "SPECIALNETS"), re.S):
        for wire in re.finditer(r"(?:ROUTED|NEW) TopMetal1 (\d+) \+ SHAPE (\S+) (\( [^)]*\) \( [^)]*\))", net.group(2)):
            straps.append("%s %s %s %s" % (net.group(1), wire.group(1), wire.group(2), wire.group(3)))
    return sorted(straps)


def read_lef_pins(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE (.*?) ;", text)
    if not size:
        sys.exit("FAIL: no SIZE in %s" % path)
    pins = {}
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        shapes = []
        for port in re.finditer(r"\n\s+PORT\n(.*?)\n\s+END", pin.group(2), re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append("%s %s" % (layer, " ".join(words[1:5])))
        direction = re.search(r"DIRECTION (\S+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1) if direction else "", tuple(sorted(shapes)))
    return size.group(1), pins


def compare(label, before, after, failures):
    if before == after:
        print("PASS %s" % label)
    else:
        print("FAIL %s" % label)
        failures.append(label)


parser = argparse.ArgumentParser()
parser.add_argument("--before-floorplan", required=True)
parser.add_argument("--after-floorplan", required=True)
parser.add_argument("--before-routed", required=True)
parser.add_argument("--after-routed", required=True)
parser.add_argument("--before-lef", required=True)
parser.add_argument("--after-lef", required=True)
args = parser.parse_args()

failures = []
die_before, pins_before, macros_before, _ = read_def(args.before_floorplan)
die_after, pins_after, macros_after, _ = read_def(args.after_floorplan)
compare("die %s" % die_after, die_before, die_after, failures)
compare("pins: %d in both, same layers, shapes and places" % len(pins_after), pins_before, pins_after, failures)
compare("macros: %d in both, same masters, places and orientations" % len(macros_after), macros_before, macros_after,
        failures)
for name in sorted(set(pins_before) ^ set(pins_after)):
    print("  pin %s only in %s" % (name, "before" if name in pins_before else "after"))
for name in sorted(set(pins_before) & set(pins_after)):
    if pins_before[name] != pins_after[name]:
        print("  pin %s: %s -> %s" % (name, pins_before[name], pins_after[name]))

straps_before = top_straps(open(args.before_routed).read())
straps_after = top_straps(open(args.after_routed).read())
if not straps_before or not straps_after:
    sys.exit("FAIL: no TopMetal1 straps found")
compare("TopMetal1 straps: %d in both" % len(straps_after), straps_before, straps_after, failures)

size_before, lef_before = read_lef_pins(args.before_lef)
size_after, lef_after = read_lef_pins(args.after_lef)
compare("abstract size %s" % size_after, size_before, size_after, failures)
compare("abstract pins: %d in both, same directions, layers and rectangles" % len(lef_after), lef_before, lef_after,
        failures)
for name in sorted(set(lef_before) | set(lef_after)):
    if lef_before.get(name) != lef_after.get(name):
        print("  abstract pin %s differs" % name)

print("%s: %d differences" % ("FAIL" if failures else "PASS", len(failures)))
sys.exit(1 if failures else 0)
