#!/usr/bin/env python3
"""Holds the released layouts to their recorded SHA-256 digests, or writes the record from a build folder."""

import argparse
import hashlib
import os
import struct
import sys

# Floorplans and routed DEFs of the five laid-out configurations, the routed DEFs of the three ECO stages, and the
# GDS of all eight, by their place under the build folder.
FILES = (
    "layout/floorplan.def",
    "layout/trace_decoder.def",
    "eco_b/trace_decoder.def",
    "revb/trace_decoder.def",
    "compact/layout/floorplan.def",
    "compact/layout/trace_decoder.def",
    "fast/layout/floorplan.def",
    "fast/layout/trace_decoder.def",
    "deep/layout/floorplan.def",
    "deep/layout/trace_decoder.def",
    "lp/layout/floorplan.def",
    "lp/layout/trace_decoder.def",
    "lp_ecoc/layout/trace_decoder.def",
    "gds/trace_decoder.gds",
    "ecob_gds/trace_decoder.gds",
    "revb_gds/trace_decoder.gds",
    "compact/gds/trace_decoder.gds",
    "fast/gds/trace_decoder.gds",
    "deep/gds/trace_decoder.gds",
    "lp/gds/trace_decoder.gds",
    "lp_ecoc/gds/trace_decoder.gds",
)
BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_without_times(data):
    """The stream with the modification and access times of its library and cells set to zero."""
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[offset:offset + 4])
        if length < 4:
            raise ValueError("record of %d bytes at offset %d" % (length, offset))
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("time record of %d bytes at offset %d" % (length, offset))
            out[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError("no ENDLIB record")
    return bytes(out)


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if path.endswith(".gds"):
        data = gds_without_times(data)
    return hashlib.sha256(data).hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="build folder that holds the layouts")
parser.add_argument("--record", required=True, help="digest record, one 'DIGEST  PATH' line per file")
parser.add_argument("--write", action="store_true", help="write the record from the build folder")
args = parser.parse_args()

seen = {}
problems = []
for name in FILES:
    path = os.path.join(args.build, name)
    if not os.path.exists(path):
        problems.append("%s: missing" % path)
        continue
    try:
        seen[name] = digest(path)
    except ValueError as error:
        problems.append("%s: %s" % (path, error))

if args.write:
    if problems:
        sys.exit("layout_digests.py: " + "; ".join(problems))
    with open(args.record, "w") as record:
        for name in FILES:
            record.write("%s  %s\n" % (seen[name], name))
    print("wrote %d digests to %s" % (len(FILES), args.record))
    sys.exit(0)

expected = {}
with open(args.record) as record:
    for number, line in enumerate(record, 1):
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            sys.exit("layout_digests.py: %s line %d is not 'DIGEST  PATH'" % (args.record, number))
        expected[words[1]] = words[0]
for name in FILES:
    if name not in expected:
        problems.append("%s: no recorded digest" % name)
    elif name in seen and seen[name] != expected[name]:
        problems.append("%s: %s, recorded %s" % (name, seen[name][:16], expected[name][:16]))
    elif name in seen:
        print("equal  %s  %s" % (seen[name][:16], name))
for problem in problems:
    print("DIFFERS " + problem)
print("%s: %d of %d layouts equal to %s" % ("PASS" if not problems else "FAIL", len(FILES) - len(problems), len(FILES),
                                           args.record))
sys.exit(1 if problems else 0)
