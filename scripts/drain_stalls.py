#!/usr/bin/env python3
"""Counts the deep ring's drain stages that hold a word when rec_ready falls, from the drain monitor in simulation."""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM = "tools/race_sim.sh"
MONITOR = "tb/drain_monitor.sv"
SIMULATIONS_AT_ONCE = 2

STAGES = ["word just issued", "bank address registers", "SRAM read", "older record collected",
          "newer record collected", "collection register", "output register", "skid register"]
LENGTHS = ["1", "2", "3 to 6", "7 or more"]
REQUIRED = ["1", "2", "7 or more"]

# The skid register takes a drained word only in a cycle with rec_ready low and gives it to the output register in
# the next cycle with rec_ready high, in which a full port takes no new word. It is therefore empty in the first
# cycle of every stall, and is counted over the whole stall instead, where one cycle is too short to fill it.
SKID = STAGES.index("skid register")
SKID_REQUIRED = ["2", "7 or more"]

LINE = re.compile(r"^DRAIN (\d+) (start|first_valid|done|stall length=(\d+) onset=([01]{8}) during=([01]{8}))$")


def length_class(length):
    if length <= 2:
        return str(length)
    return "3 to 6" if length < 7 else "7 or more"


def parse(path):
    """Each stall as (length, onset stages, stages during it), and the cycles from each drain's start to its first
    drained rec_valid."""
    stalls = []
    starts = []
    started = None
    with open(path, errors="replace") as text:
        for line in text:
            line = line.rstrip("\n")
            if not line.startswith("DRAIN"):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError("%s: cannot parse '%s'" % (path, line))
            cycle = int(match.group(1))
            if match.group(2) == "start":
                started = cycle
            elif match.group(2) == "first_valid" and started is not None:
                starts.append(cycle - started)
            elif match.group(3):
                onset = [match.group(4)[::-1][index] == "1" for index in range(len(STAGES))]
                during = [match.group(5)[::-1][index] == "1" for index in range(len(STAGES))]
                stalls.append((int(match.group(3)), onset, during))
    return stalls, starts


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def simulate(command, log):
    if os.path.exists(log):
        os.remove(log)
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return result.returncode, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", default="build/deep/src", help="the deep ring's source copy")
    parser.add_argument("--cases", default="build/deep/cases")
    parser.add_argument("--period", type=float, default=7.14)
    parser.add_argument("--run", action="append", help="a bench run with drains (default: trigger, registers, "
                        "directed)")
    parser.add_argument("--out", default="build/deep/drain_stalls")
    args = parser.parse_args()

    tests = args.run or ["trigger", "registers", "directed"]
    rtl_list = os.path.join(args.src, "rtl_files.txt")
    bench = os.path.join(args.src, "tb", "trace_decoder_tb.sv")
    monitor = os.path.join(args.src, MONITOR)
    design = os.path.join(args.src, "design.source.json")
    for path in (rtl_list, bench, monitor, design, args.cases):
        if not os.path.exists(os.path.join(ROOT, path)):
            sys.exit("drain_stalls.py: missing %s" % path)
    with open(os.path.join(ROOT, design)) as text:
        macros = json.load(text).get("macros") or []
    if len(macros) != 1:
        sys.exit("drain_stalls.py: %s names %d macros, one expected" % (design, len(macros)))
    os.environ["SRAM_MACRO"] = macros[0]

    # RUNS
    jobs = []
    for test in tests:
        work = os.path.join(args.out, test)
        command = [os.path.join(ROOT, SIM), "--bench", bench, rtl_list, args.cases, "%g" % args.period, test, work,
                   monitor]
        jobs.append((test, command, os.path.join(ROOT, work, "sim.log")))
    print("drain_stalls: %d simulations, %d at a time" % (len(jobs), SIMULATIONS_AT_ONCE), flush=True)
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(SIMULATIONS_AT_ONCE) as pool:
        results = list(pool.map(lambda job: simulate(job[1], job[2]), jobs))
    wall = time.time() - started

    # COUNTS
    failures = []
    onset = collections.Counter()
    during = collections.Counter()
    stall_counts = collections.Counter()
    rows = []
    starts = collections.Counter()
    for (test, _, log), (status, lines, seconds) in zip(jobs, results):
        print("drain_stalls: %s: exit %d, %.0f s" % (test, status, seconds), flush=True)
        if status != 0:
            failures.append("%s did not pass: %s" % (test, lines[-1] if lines else "no output"))
        try:
            stalls, drain_starts = parse(log)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        starts.update(drain_starts)
        for length, first, every in stalls:
            kind = length_class(length)
            stall_counts[test, kind] += 1
            stall_counts["all", kind] += 1
            for index in range(len(STAGES)):
                onset[index, kind] += first[index]
                during[index, kind] += every[index]
        rows.append([test, len(drain_starts)] + [stall_counts[test, kind] for kind in LENGTHS] +
                    ["%.0f" % seconds])

    report = ["Drain stalls in simulation", "==========================", "",
              "Written by ``scripts/drain_stalls.py`` from the drain monitor of %s in simulation of its RTL with the "
              "cases of %s at %g ns. A stall is a run of cycles with ``rec_ready`` low that starts while the drain "
              "runs. Each stage is counted in the stalls whose first cycle finds a word there, and the skid "
              "register also in those that find it full in any cycle." % (args.src, args.cases, args.period), ""]
    report += simple_table(["Run", "Drains with words"] + ["Stalls of %s" % kind for kind in LENGTHS] +
                           ["Seconds"], rows)
    report += ["", "Stalls by the stage that holds a word, over all runs:", ""]
    table = []
    for index, stage in enumerate(STAGES):
        table.append([stage, "first cycle"] + [onset[index, kind] for kind in LENGTHS])
        if index == SKID:
            table.append([stage, "any cycle"] + [during[index, kind] for kind in LENGTHS])
    table.append(["all stalls", ""] + [stall_counts["all", kind] for kind in LENGTHS])
    report += simple_table(["Stage", "Counted in"] + LENGTHS, table)
    report += ["", "From the drain's start to its first drained ``rec_valid``: %s." %
               (", ".join("%d cycles (%d drains)" % (cycles, count) for cycles, count in sorted(starts.items()))
                or "no drain"), ""]

    for index, stage in enumerate(STAGES):
        counts, needed = (during, SKID_REQUIRED) if index == SKID else (onset, REQUIRED)
        missed = [kind for kind in needed if counts[index, kind] == 0]
        if missed:
            failures.append("no stall of %s cycles finds a word in the %s" % (" or ".join(missed), stage))

    report += ["%d simulations, %d at a time, in %.0f s." % (len(jobs), SIMULATIONS_AT_ONCE, wall), ""]
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)
    with open(os.path.join(ROOT, args.out, "drain_stalls.rst"), "w") as text:
        text.write("\n".join(report))
    print("\n".join(report))
    for failure in failures:
        print("drain_stalls: FAIL %s" % failure)
    print("drain_stalls: %s, table in %s" % ("FAIL" if failures else "PASS",
                                             os.path.join(args.out, "drain_stalls.rst")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
