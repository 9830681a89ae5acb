#!/usr/bin/env python3
import argparse
import sys

from def_wiring import Technology, layer_counts, read_net_list, read_nets, split_entry, wiring_shapes


def even_boxes(box):
    """A box as special wiring needs one even side, so an odd patch is drawn as two overlapping boxes one unit
    narrower."""
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [box]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    sys.exit("a patch of one database unit at (%d %d) cannot be held" % (x1, y1))


def special_entry(technology, name, connections, shapes):
    """A net as special wiring: one rectangle for each segment and patch, and one point path for each via."""
    options = connections[2:]
    keep = []
    index = 0
    while index < len(options):
        if options[index] == "+" and options[index + 1] == "NONDEFAULTRULE":
            index += 3
            continue
        keep.append(options[index])
        index += 1
    lines = ["    - %s %s\n" % (name, " ".join(keep))]
    for kind, layer, place, _ in shapes:
        if kind != "via":
            lines += ["      + RECT %s ( %d %d ) ( %d %d )\n" % ((layer,) + box) for box in even_boxes(place)]
        else:
            bottom = [metal for metal in technology.via_layers[layer] if technology.layer_types.get(metal) == "ROUTING"][0]
            lines.append("      + ROUTED %s 0 ( %d %d ) %s\n" % (bottom, place[0], place[1], layer))
    lines.append("      ;\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF with the edits made and the touched nets unwired")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--held", nargs="+", required=True, help="layers on which no touched net may have wire")
    parser.add_argument("--report", required=True, help="table of the touched nets' wire in the base")
    parser.add_argument("--out", required=True, help="DEF for routing, with every other net's wiring special")
    arguments = parser.parse_args()

    touched = read_net_list(arguments.nets)
    start_head, start_nets, _ = read_nets(arguments.start)
    units = [line.split() for line in start_head if line.startswith("UNITS DISTANCE MICRONS")]
    technology = Technology(arguments.lef, start_head, int(units[0][3]))

    # TOUCHED NETS
    # The base wiring of each touched net is removed, so any of it on a held layer would change that mask.
    lines = ["%-48s %6s  %s" % ("net", "held", "base shapes by layer")]
    findings = []
    for name in touched:
        counts = {}
        if name in start_nets:
            connections, wiring = split_entry(start_nets[name])
            counts = layer_counts(technology, wiring_shapes(technology, connections, wiring))
        held = sum(counts.get(layer, 0) for layer in arguments.held)
        lines.append("%-48s %6d  %s" % (name, held, " ".join("%s %d" % item for item in sorted(counts.items()))))
        if held:
            findings.append("net %s has %d shapes on held layers in the base (%s)" % (
                name, held, ", ".join("%s %d" % (layer, counts[layer]) for layer in arguments.held if counts.get(layer))))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join("HELD " + line for line in lines))
    if findings:
        print("\n".join("ERROR " + finding for finding in findings))
        return 1

    # HELD WIRING
    head, nets, tail = read_nets(arguments.patched)
    held_entries = []
    kept = {}
    for name, entry in nets.items():
        connections, wiring = split_entry(entry)
        if name in touched or not wiring:
            kept[name] = entry
            continue
        held_entries += special_entry(technology, name, connections, wiring_shapes(technology, connections, wiring))

    # The held nets leave the NETS section for the SPECIALNETS section, and both counts follow.
    out = []
    special = False
    for line in head:
        tokens = line.split()
        if tokens[:1] == ["SPECIALNETS"]:
            special = True
            out.append("SPECIALNETS %d ;\n" % (int(tokens[1]) + len(nets) - len(kept)))
            continue
        if tokens == ["END", "SPECIALNETS"]:
            out += held_entries
        if tokens[:1] == ["NETS"]:
            line = "NETS %d ;\n" % len(kept)
        out.append(line)
    if not special:
        sys.exit("%s has no SPECIALNETS section" % arguments.patched)
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
        for entry in kept.values():
            handle.writelines(entry)
        handle.writelines(tail)
    print("HOLD %d nets as special wiring, %d left to route, in %s" % (len(nets) - len(kept), len(touched), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
