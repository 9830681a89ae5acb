#!/usr/bin/env python3
import argparse
import sys

from def_wiring import Technology, read_branches, read_net_list, read_nets, shape_counts


def section_of(lines, index):
    """The statement that opens the section around a line, such as COMPONENTS or SPECIALNETS."""
    for line in reversed(lines[:index + 1]):
        word = line.split()[:1]
        if word and word[0].isupper() and word[0] not in ("NEW", "END", "+", "-"):
            return word[0]
    return "header"


def compare_lines(name, start, result, errors):
    if len(start) != len(result):
        errors.append("%s: %d lines in the start, %d in the result" % (name, len(start), len(result)))
    for index, (before, after) in enumerate(zip(start, result)):
        if before != after:
            errors.append("%s, %s: line %d differs: %s" % (name, section_of(start, index), index + 1, after.strip()[:100]))
            return


def check_branched(technology, name, start, result, allowed, errors):
    """Every base shape of a branched net must stay, and its new shapes may lie on the allowed layers alone."""
    before = shape_counts(technology, start)
    after = shape_counts(technology, result)
    missing = before - after
    added = after - before
    if missing:
        kind, layer, place = sorted(missing)[0]
        errors.append("branched net %s lost %d base shapes, first %s %s at %s" % (name, sum(missing.values()), kind, layer, place))
    layers = {}
    for kind, layer, _ in added.elements():
        layer = technology.cut_layer(layer) if kind == "via" else layer
        layers[layer] = layers.get(layer, 0) + 1
    outside = sorted(layer for layer in layers if layer not in allowed)
    if outside:
        errors.append("branched net %s has new shapes on %s" % (name, ", ".join(outside)))
    print("BRANCHED %s: %d of %d base shapes kept, new shapes %s" % (
        name, sum(before.values()) - sum(missing.values()), sum(before.values()),
        " ".join("%s %d" % item for item in sorted(layers.items())) or "none"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--result", required=True, help="DEF after the metal-only change")
    parser.add_argument("--nets", required=True, help="touched nets, one a line, which alone may differ")
    parser.add_argument("--branches", help="branches of nets that keep their base wiring")
    parser.add_argument("--lef", help="technology LEF, for the branches")
    parser.add_argument("--allowed", nargs="+", help="layers on which a branched net may gain shapes")
    arguments = parser.parse_args()
    if arguments.branches and not (arguments.lef and arguments.allowed):
        parser.error("--branches needs --lef and --allowed")

    touched = set(read_net_list(arguments.nets))
    start_head, start_nets, start_tail = read_nets(arguments.start)
    result_head, result_nets, result_tail = read_nets(arguments.result)

    errors = []
    branched = sorted({branch[0] for branch in read_branches(arguments.branches)}) if arguments.branches else []
    if branched:
        units = [line.split() for line in start_head if line.startswith("UNITS DISTANCE MICRONS")]
        technology = Technology(arguments.lef, start_head, int(units[0][3]))
        for name in branched:
            if name not in start_nets or name not in result_nets:
                errors.append("branched net %s is missing" % name)
                continue
            check_branched(technology, name, start_nets[name], result_nets[name], set(arguments.allowed), errors)
    added = [name for name in result_nets if name not in start_nets]
    removed = [name for name in start_nets if name not in result_nets]
    errors += ["net %s is new and not touched" % name for name in added if name not in touched]
    errors += ["net %s is gone" % name for name in removed]

    # The count of nets is the one line before them that may change, by the new nets.
    counts = [line for line in start_head if line.startswith("NETS ")], [line for line in result_head if line.startswith("NETS ")]
    expected = "NETS %d ;\n" % (len(start_nets) + len(added))
    if counts[1] != [expected]:
        errors.append("the result's net count is %s, expected %s" % ("".join(counts[1]).strip(), expected.strip()))
    compare_lines("before the nets", [line for line in start_head if not line.startswith("NETS ")],
                  [line for line in result_head if not line.startswith("NETS ")], errors)
    compare_lines("after the nets", start_tail, result_tail, errors)

    changed = 0
    moved = []
    for name, entry in start_nets.items():
        if name not in result_nets or entry == result_nets[name]:
            continue
        if name in touched:
            changed += 1
        else:
            moved.append(name)
    errors += ["net %s changed but is not touched" % name for name in moved]

    print("COMPARE %s against %s: %d nets, %d touched nets changed, %d of them branched, %d new, %d other nets changed, "
          "%d other differences" % (arguments.result, arguments.start, len(start_nets), changed, len(branched), len(added),
                                    len(moved), len(errors) - len(moved)))
    for error in errors[:20]:
        print("ERROR %s" % error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
