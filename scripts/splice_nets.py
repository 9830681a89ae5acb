#!/usr/bin/env python3
import argparse
import sys

from def_wiring import (Technology, layer_counts, read_branches, read_net_list, read_nets, shape_counts, split_entry,
                        wiring_shapes)


def summary(technology, entry):
    connections, wiring = split_entry(entry)
    shapes = wiring_shapes(technology, connections, wiring)
    return sum(shape[3] for shape in shapes) / technology.dbu, layer_counts(technology, shapes)


def touches(shape, box):
    kind, _, place, _ = shape
    if kind == "via":
        place = place + place
    return place[0] <= box[2] and place[2] >= box[0] and place[1] <= box[3] and place[3] >= box[1]


def joined_entry(entry, branch_entries):
    """A net's lines with each branch's wiring added as further NEW statements."""
    lines = list(entry)
    for branch in branch_entries:
        start = [index for index, line in enumerate(branch) if "+ ROUTED" in line]
        wiring = split_entry(lines)[1]
        if not wiring or "+" in wiring[1:] or not lines[-1].rstrip().endswith(" ;"):
            sys.exit("net entry does not end in its wiring: %s" % lines[-1].strip())
        lines[-1] = lines[-1].rstrip()[:-2] + "\n"
        lines.append(branch[start[0]].replace("+ ROUTED", "NEW", 1))
        lines += branch[start[0] + 1:]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF with the touched nets unwired")
    parser.add_argument("--routed", required=True, help="DEF in which the touched nets are routed")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--branches", required=True, help="branches of nets that keep their base wiring")
    parser.add_argument("--branch-pins", required=True, help="for each branch net, the part of the base wiring it ends on")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--held", nargs="+", required=True, help="layers on which the new wiring may have no shape")
    parser.add_argument("--report", required=True, help="table of the touched nets' wire, appended to")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    touched = read_net_list(arguments.nets)
    _, start, _ = read_nets(arguments.start)
    head, patched, tail = read_nets(arguments.patched)
    _, routed, _ = read_nets(arguments.routed)
    units = [line.split() for line in head if line.startswith("UNITS DISTANCE MICRONS")]
    technology = Technology(arguments.lef, head, int(units[0][3]))

    branches = read_branches(arguments.branches)
    with open(arguments.branch_pins) as handle:
        pins_of = {words[0]: (words[1], tuple(int(value) for value in words[2:6])) for words in map(str.split, handle) if words}
    branched = {}
    for name, branch, _, _ in branches:
        branched.setdefault(name, []).append(branch)

    errors = []
    lines = ["", "%-48s %9s %9s  %s" % ("net", "base um", "routed um", "routed shapes by layer")]
    totals = [0.0, 0.0]
    for name in touched:
        if name in branched:
            continue
        if name not in patched or name not in routed:
            errors.append("net %s is missing from %s" % (name, arguments.patched if name not in patched else arguments.routed))
            continue
        patched_connections, patched_wiring = split_entry(patched[name])
        routed_connections, routed_wiring = split_entry(routed[name])
        if patched_wiring:
            errors.append("net %s still has wiring in %s" % (name, arguments.patched))
        if patched_connections != routed_connections:
            errors.append("net %s has other connections in %s" % (name, arguments.routed))
        if not routed_wiring and routed_connections.count("(") > 1:
            errors.append("net %s is not routed in %s" % (name, arguments.routed))

        base_length = summary(technology, start[name])[0] if name in start else 0.0
        length, counts = summary(technology, routed[name])
        totals[0] += base_length
        totals[1] += length
        lines.append("%-48s %9.1f %9.1f  %s" % (name, base_length, length,
                                                 " ".join("%s %d" % item for item in sorted(counts.items()))))
        held = [layer for layer in arguments.held if counts.get(layer)]
        if held:
            errors.append("net %s is routed on %s" % (name, ", ".join(held)))
    lines.append("%-48s %9.1f %9.1f" % ("all rerouted nets", totals[0], totals[1]))

    # BRANCHES
    # A branched net's wiring in the patched DEF is the base's, and each branch net joins exactly its new pins and
    # the pin on the base wiring.
    lines += ["", "%-48s %-14s %9s  %s" % ("net", "branch", "branch um", "branch shapes by layer; new pins")]
    for name, branch, _, new_pins in branches:
        if name not in patched or branch not in routed:
            errors.append("net %s is missing from %s" % (name if name not in patched else branch,
                                                         arguments.patched if name not in patched else arguments.routed))
            continue
        if shape_counts(technology, patched[name]) != shape_counts(technology, start[name]):
            errors.append("net %s has other wiring in %s than in the base" % (name, arguments.patched))
        connections, wiring = split_entry(routed[branch])
        pins = {tuple(connections[index + 1:index + 3]) for index, token in enumerate(connections) if token == "("}
        if pins != set(new_pins) | {("PIN", branch)}:
            errors.append("branch %s of net %s has other connections in %s" % (branch, name, arguments.routed))
        if not wiring:
            errors.append("branch %s of net %s is not routed in %s" % (branch, name, arguments.routed))
        layer, box = pins_of[branch]
        touching = [shape for shape in wiring_shapes(technology, connections, wiring)
                    if (shape[1] == layer or shape[0] == "via" and layer in technology.via_layers[shape[1]])
                    and touches(shape, box)]
        if not touching:
            errors.append("branch %s of net %s does not reach its net's wiring on %s" % (branch, name, layer))
        length, counts = summary(technology, routed[branch])
        lines.append("%-48s %-14s %9.1f  %s; %s" % (name, branch, length, " ".join("%s %d" % item for item in sorted(counts.items())),
                                                   ", ".join("/".join(pin) for pin in new_pins)))
        held = [layer for layer in arguments.held if counts.get(layer)]
        if held:
            errors.append("branch %s of net %s is routed on %s" % (branch, name, ", ".join(held)))
    with open(arguments.report, "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join("ROUTED " + line for line in lines[1:]))
    if errors:
        print("\n".join("ERROR " + error for error in errors[:20]))
        return 1

    wiring_lines = 0
    with open(arguments.out, "w") as handle:
        handle.writelines(head)
        for name, entry in patched.items():
            if name in branched:
                entry = joined_entry(entry, [routed[branch] for branch in branched[name]])
                wiring_lines += len(entry) - len(patched[name])
            elif name in touched:
                entry = routed[name]
                wiring_lines += len(entry)
            handle.writelines(entry)
        handle.writelines(tail)
    print("SPLICE %d nets, %d of them with a branch, %d lines of wiring into %s" % (
        len(touched), len(branched), wiring_lines, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
