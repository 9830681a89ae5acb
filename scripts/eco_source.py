#!/usr/bin/env python3
"""Makes the source copy of a revision: copies the sources, applies ECO patches, writes its cases and design.json."""

import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ("rtl", "tb", "model")

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="project root or the copy of the revision before")
parser.add_argument("--patch", action="append", required=True)
parser.add_argument("--out", required=True, help="the copy, given relative to the project root")
args = parser.parse_args()

if os.path.isabs(args.out):
    sys.exit("eco_source.py: --out must be relative to the project root, since design.json names files by it")

# COPY
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
for folder in FOLDERS:
    shutil.copytree(os.path.join(args.base, folder), os.path.join(args.out, folder),
                    ignore=shutil.ignore_patterns("__pycache__"))
base_design = os.path.join(args.base, "design.source.json")
if not os.path.exists(base_design):
    base_design = os.path.join(args.base, "design.json")
shutil.copy(base_design, os.path.join(args.out, "design.json"))

# PATCHES
for patch in args.patch:
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=text, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_source.py: {patch} does not apply:\n{result.stdout}{result.stderr}")
    print(f"applied {patch}")
    for line in result.stdout.splitlines():
        if not line.startswith("patching file"):
            print(f"  {line}")
shutil.move(os.path.join(args.out, "design.json"), os.path.join(args.out, "design.source.json"))

# CASES
result = subprocess.run([sys.executable, "model/gen_cases.py"], cwd=args.out, capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"eco_source.py: the case generator failed:\n{result.stdout}{result.stderr}")

# DESIGN DESCRIPTION
# The sign-off command runs from the project root, so every path of the copy gets the copy's folder in front, and the
# bench is told where its cases lie.
with open(os.path.join(args.out, "design.source.json")) as text:
    design = json.load(text)


def inside(path):
    return os.path.join(args.out, path)


design["files"] = [inside(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["data"] = [inside(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={inside('tests/cases')}" for plusargs in bench["plusargs"]]
design["model"] = inside(design["model"])
with open(os.path.join(args.out, "design.json"), "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
with open(os.path.join(args.out, "rtl_files.txt"), "w") as text:
    text.write(" ".join(design["files"]) + "\n")
print(f"wrote {args.out} with {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs")
