#!/usr/bin/env python3
import argparse
import os
import re
import sys

UNIT = re.compile(r"^(g_ring\[\d+\]\.u_\w+|u_\w+)\.")
CELL_LINE = re.compile(r"\s[\^v]\s+(\S+)/\S+\s+\(\S+\)\s*$")
PORT_LINE = re.compile(r"\s[\^v]\s+(\S+) \((?:in|out)\)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def unit_of(name):
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else None


def parse_path(lines, report, number):
    fields = {}
    cells = []
    slack = None
    stage = "header"
    for line in lines:
        for key in ("Startpoint", "Endpoint", "Path Group"):
            if line.startswith(key + ":"):
                fields[key] = line.split(":", 1)[1].strip()
        if stage == "header" and line.startswith("-----"):
            stage = "arrival"
        elif stage == "arrival" and "data arrival time" in line:
            stage = "required"
            fields["arrival"] = True
        elif stage == "arrival":
            match = CELL_LINE.search(line) or PORT_LINE.search(line)
            if match:
                cells.append(match.group(1))
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "arrival") if key not in fields]
    if slack is None:
        missing.append("slack")
    if missing:
        raise ReportError("%s: path %d has no %s" % (report, number, ", ".join(missing)))

    # Ports carry a note after the name, registers and macros are bare.
    start = fields["Startpoint"].split(" (")[0]
    end = fields["Endpoint"].split(" (")[0]

    # The launch clock is printed ahead of the startpoint, and its gates are not part of the path.
    if start not in cells:
        raise ReportError("%s: path %d never passes its startpoint %s" % (report, number, start))
    units = []
    for name in cells[cells.index(start):] + [end]:
        unit = unit_of(name)
        if unit and unit not in units:
            units.append(unit)
    return {"slack": slack, "start": start, "end": end, "group": fields["Path Group"], "units": units}


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError("%s: %s" % (path, error.strerror))
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise ReportError("%s: no path found (no Startpoint line)" % path)
    paths = [parse_path(block.splitlines(), path, number + 1) for number, block in enumerate(blocks)]
    slack_lines = sum(1 for line in text.splitlines() if SLACK.match(line))
    if slack_lines != len(paths):
        raise ReportError("%s: %d paths but %d slack lines" % (path, len(paths), slack_lines))
    return paths


def worst(path, paths, count):
    if count > len(paths):
        raise ReportError("%s: %d paths asked, the report holds %d" % (path, count, len(paths)))
    chosen = sorted(paths, key=lambda entry: entry["slack"])[:count]

    # The report lists the worst few paths of each group. A group cut at that depth may hide paths with less slack
    # than the last one chosen, and then the list would not be the worst.
    groups = {}
    for entry in paths:
        groups.setdefault(entry["group"], []).append(entry["slack"])
    depth = max(len(slacks) for slacks in groups.values())
    for group, slacks in sorted(groups.items()):
        if len(slacks) == depth and max(slacks) < chosen[-1]["slack"]:
            raise ReportError("%s: only %d paths of group %s are listed, too few for the worst %d"
                              % (path, depth, group, count))
    return chosen


def literal(text):
    return "``%s``" % text if text else ""


def table(path, paths, chosen):
    # Mode and corner are the two folders above the report.
    corner_folder = os.path.dirname(os.path.abspath(path))
    check = os.path.splitext(os.path.basename(path))[0]
    title = "%s, %s %s, worst %d of %d" % (check, os.path.basename(os.path.dirname(corner_folder)),
                                            os.path.basename(corner_folder), len(chosen), len(paths))
    rows = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: 10 28 28 12 22", "",
            "   * - Slack (ns)", "     - Startpoint", "     - Endpoint", "     - Group", "     - Units"]
    for entry in chosen:
        rows += ["   * - %.3f" % entry["slack"],
                 "     - %s" % literal(entry["start"]),
                 "     - %s" % literal(entry["end"]),
                 "     - %s" % entry["group"],
                 "     - %s" % ", ".join(literal(unit) for unit in entry["units"])]
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="setup.rpt or hold.rpt of a mode and corner")
    parser.add_argument("-n", "--count", type=int, default=5)
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    tables = []
    for path in args.reports:
        try:
            paths = read_report(path)
            chosen = worst(path, paths, args.count)
        except ReportError as error:
            print("FAIL %s" % error, file=sys.stderr)
            return 1
        tables.append(table(path, paths, chosen))
    print("\n\n".join(tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
