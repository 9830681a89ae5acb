#!/usr/bin/env python3
import argparse
import sys

from def_wiring import Technology, layer_counts, read_net_list, read_nets, split_entry, wiring_shapes


def summary(technology, entry):
    connections, wiring = split_entry(entry)
    shapes = wiring_shapes(technology, connections, wiring)
    return sum(shape[3] for shape in shapes) / technology.dbu, layer_counts(technology, shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF with the touched nets unwired")
    parser.add_argument("--routed", required=True, help="DEF in which the touched nets are routed")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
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

    errors = []
    lines = ["", "%-48s %9s %9s  %s" % ("net", "base um", "routed um", "routed shapes by layer")]
    totals = [0.0, 0.0]
    for name in touched:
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
    lines.append("%-48s %9.1f %9.1f" % ("all touched nets", totals[0], totals[1]))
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
            if name in touched:
                entry = routed[name]
                wiring_lines += len(entry)
            handle.writelines(entry)
        handle.writelines(tail)
    print("SPLICE %d nets, %d lines of wiring into %s" % (len(touched), wiring_lines, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
