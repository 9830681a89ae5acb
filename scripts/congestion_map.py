#!/usr/bin/env python3
import argparse
import os
import re
import sys

ENTRY = re.compile(r"violation type: (?P<kind>\w+) congestion\s*\n"
                   r"\s*srcs:[^\n]*\n"
                   r"\s*comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:(?P<congestion>\d+)\s*\n"
                   r"\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\)")
SRAM = re.compile(r"^\s*-\s+g_ring\\?\[(\d+)\\?\]\.u_ring\.u_bank(\d)\.u_macro\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)"
                  r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
TURNED = ("W", "E", "FW", "FE")


class InputError(Exception):
    pass


def read_entries(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))
    blocks = text.count("violation type:")
    entries = []
    for match in ENTRY.finditer(text):
        entry = {key: float(value) if key[0] in "xy" else value for key, value in match.groupdict().items()}
        for key in ("capacity", "usage", "congestion"):
            entry[key] = int(entry[key])
        entry["overflow"] = entry["usage"] - entry["capacity"]
        entries.append(entry)
    if not text.strip():
        return entries
    if blocks == 0:
        raise InputError("%s: no 'violation type' entry" % path)
    if len(entries) != blocks:
        raise InputError("%s: %d entries, of which %d have capacity, usage and bbox" % (path, blocks, len(entries)))
    return entries


def read_sram_size(path):
    size = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
    if size is None:
        raise InputError("%s: no SIZE" % path)
    return size


def read_field(def_path, sram_size):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("%s: no UNITS or DIEAREA" % def_path)
    scale = float(units.group(1))
    srams = []
    for core, bank, master, x, y, orient in SRAM.findall(text):
        width, height = sram_size if orient not in TURNED else sram_size[::-1]
        x0, y0 = int(x) / scale, int(y) / scale
        srams.append({"core": int(core), "bank": int(bank), "box": (x0, y0, x0 + width, y0 + height)})
    if not srams:
        raise InputError("%s: no SRAM placement (g_ring[N].u_ring.u_bankB.u_macro)" % def_path)
    return [int(value) / scale for value in die.groups()], sorted(srams, key=lambda sram: sram["box"][0])


def channels(srams):
    # Gaps in x across the field, each with its own name, between the sorted SRAMs.
    gaps = []
    for west, east in zip(srams, srams[1:]):
        if west["core"] == east["core"]:
            name = "channel of core %d" % west["core"]
        else:
            name = "between cores %d and %d" % (west["core"], east["core"])
        gaps.append((west["box"][2], east["box"][0], name))
    return gaps


def classify(entry, srams, gaps):
    x = (entry["x0"] + entry["x1"]) / 2
    y = (entry["y0"] + entry["y1"]) / 2
    for sram in srams:
        x0, y0, x1, y1 = sram["box"]
        if x0 <= x < x1 and y0 <= y < y1:
            return "over the SRAMs", "over core %d bank %d" % (sram["core"], sram["bank"])
    field_bottom = min(sram["box"][1] for sram in srams)
    field_top = max(sram["box"][3] for sram in srams)
    if field_bottom <= y < field_top:
        for west, east, name in gaps:
            if west <= x < east:
                return "SRAM channels", name
    if y < field_bottom:
        return "logic band", "logic band"
    return "elsewhere", "elsewhere"


def final_table(path):
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise InputError("%s: no final congestion report" % path)
    table = []
    for line in lines[starts[-1] + 1:]:
        table.append(line)
        if line.startswith("Total"):
            return table
    raise InputError("%s: the final congestion table has no Total line" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="global_route_congestion.rpt")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", default=os.environ.get("SRAM_LEF"), help="SRAM LEF (default $SRAM_LEF)")
    parser.add_argument("--log", help="global_route.log, for the router's per-layer table")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    if not args.lef:
        parser.error("--lef or SRAM_LEF is needed for the SRAM size")

    try:
        entries = read_entries(args.report)
        die, srams = read_field(args.def_path, read_sram_size(args.lef))
        table = final_table(args.log) if args.log else []
    except InputError as error:
        print("FAIL %s" % error, file=sys.stderr)
        return 1
    gaps = channels(srams)

    over = [entry for entry in entries if entry["overflow"] > 0]
    print("Report %s: %d congested edges (%d horizontal, %d vertical)"
          % (args.report, len(entries), sum(entry["kind"] == "Horizontal" for entry in entries),
             sum(entry["kind"] == "Vertical" for entry in entries)))
    print("Overflowing edges (usage above capacity): %d, total overflow %d tracks"
          % (len(over), sum(entry["overflow"] for entry in over)))
    print("Edges the router counts as congested at or below capacity: %d, router's congestion figures sum to %d"
          % (len(entries) - len(over), sum(entry["congestion"] for entry in entries)))
    print("Die %.2f x %.2f um, SRAM field y %.2f to %.2f um, %d SRAMs"
          % (die[2] - die[0], die[3] - die[1], min(sram["box"][1] for sram in srams),
             max(sram["box"][3] for sram in srams), len(srams)))
    print()

    # REGIONS
    totals = {}
    for entry in entries:
        region, detail = classify(entry, srams, gaps)
        entry["region"] = detail
        if entry["overflow"] <= 0:
            continue
        for key in ((region, None), (region, detail)):
            edges, overflow = totals.get(key, (0, 0))
            totals[key] = (edges + 1, overflow + entry["overflow"])
    print("%-28s %8s %10s" % ("Region", "Edges", "Overflow"))
    for region in ("SRAM channels", "over the SRAMs", "logic band", "elsewhere"):
        edges, overflow = totals.get((region, None), (0, 0))
        print("%-28s %8d %10d" % (region, edges, overflow))
        for (group, detail), (edges, overflow) in sorted(totals.items(), key=lambda item: str(item[0])):
            if group == region and detail not in (None, region):
                print("  %-26s %8d %10d" % (detail, edges, overflow))
    print()

    print("Fullest edges")
    print("%-9s %-9s %-9s %-10s %-36s %s" % ("Usage", "Capacity", "Overflow", "Direction", "Box (um)", "Region"))
    fullest = sorted(entries, key=lambda entry: (-entry["overflow"], -entry["usage"] / max(entry["capacity"], 1)))
    for entry in fullest[:args.top]:
        box = "(%.1f, %.1f) - (%.1f, %.1f)" % (entry["x0"], entry["y0"], entry["x1"], entry["y1"])
        print("%-9d %-9d %-9d %-10s %-36s %s" % (entry["usage"], entry["capacity"], entry["overflow"],
                                                 entry["kind"].lower(), box, entry["region"]))

    if table:
        print()
        print("Router's final congestion table (%s)" % args.log)
        for line in table:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
