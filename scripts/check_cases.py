#!/usr/bin/env python3
"""Holds the case generator to the released cases: its own at 7.14 ns, and those of the ECO source copies."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIES = (("ecob", "eco/eco_b.patch", "."), ("revb", "eco/eco_a.patch", "ecob"))

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=PROJECT, help="tree whose generator, patches and tests/cases are checked")
parser.add_argument("--manifest", default=os.path.join(PROJECT, "tests", "eco_cases.sha256"))
parser.add_argument("--work", required=True, help="scratch folder, emptied first")
parser.add_argument("--write", action="store_true", help="write the manifest from the root's ECO copies")
args = parser.parse_args()

root = os.path.abspath(args.root)
work = os.path.abspath(args.work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)
misses = []


def digests(folder):
    found = {}
    for name in sorted(os.listdir(folder)):
        with open(os.path.join(folder, name), "rb") as data:
            found[name] = hashlib.sha256(data.read()).hexdigest()
    return found


def compare(label, seen, expected):
    for name in sorted(set(seen) | set(expected)):
        if name not in seen:
            misses.append("%s: %s not written" % (label, name))
        elif name not in expected:
            misses.append("%s: %s has no reference" % (label, name))
        elif seen[name] != expected[name]:
            misses.append("%s: %s differs" % (label, name))
    print("%s: %d files compared, %d differ" % (label, len(set(seen) | set(expected)),
                                               sum(seen.get(name) != expected.get(name)
                                                   for name in set(seen) | set(expected))))


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("check_cases.py: %s failed:\n%s%s" % (" ".join(command), result.stdout, result.stderr))
    return result.stdout


# RELEASED CASES
# The generator's default period is 7.14 ns, which the released cases were written at.
if not args.write:
    released = os.path.join(work, "cases")
    run([sys.executable, os.path.join(root, "model", "gen_cases.py"), "--out", released], root)
    compare("tests/cases", digests(released), digests(os.path.join(root, "tests", "cases")))

# ECO SOURCE COPIES
# Made as the build makes them, from a copy of the root, so that the root is never written.
tree = os.path.join(work, "tree")
os.makedirs(tree)
for item in ("rtl", "tb", "model", "eco", "design.json"):
    source = os.path.join(root, item)
    target = os.path.join(tree, item)
    if os.path.isdir(source):
        shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
    else:
        shutil.copy(source, target)
copies = {}
for name, patch, base in COPIES:
    out = os.path.join("copies", name)
    base_folder = "." if base == "." else os.path.join("copies", base)
    run([sys.executable, os.path.join(PROJECT, "scripts", "eco_source.py"), "--base", base_folder,
         "--patch", patch, "--out", out], tree)
    for label, digest in digests(os.path.join(tree, out, "tests", "cases")).items():
        copies["%s/%s" % (name, label)] = digest

if args.write:
    commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    origin = commit.stdout.strip() if commit.returncode == 0 else root
    with open(args.manifest, "w") as text:
        text.write("# Written by scripts/check_cases.py --write from the tree at %s: SHA-256 of the cases that\n" % origin)
        text.write("# its case generator writes at 7.14 ns in the ECO B stepping's and revision B's source copies.\n")
        for label, digest in sorted(copies.items()):
            text.write("%s  %s\n" % (digest, label))
    print("wrote %s with %d files" % (args.manifest, len(copies)))
    sys.exit(0)

expected = {}
with open(args.manifest) as text:
    for number, line in enumerate(text, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit("check_cases.py: %s line %d is not a digest and a name" % (args.manifest, number))
        expected[fields[1]] = fields[0]
compare("ECO copies", copies, expected)

for miss in misses:
    print("MISS %s" % miss)
print("CASES %s" % ("FAIL" if misses else "PASS"))
sys.exit(1 if misses else 0)
