#!/usr/bin/env python3
import argparse
import sys

from def_wiring import (Technology, layer_counts, read_branches, read_net_list, read_nets, split_entry, wiring_shapes,
                        without_pins)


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


def special_entry(technology, name, options, shapes):
    """A net as special wiring: one rectangle for each segment and patch, and one point path for each via."""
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


def branch_pin(technology, shapes, target):
    """The longest part of a segment that keeps a spacing from every other shape of its net on the same layer, and the
    segment's ends outside it, or None where no part is a micron long. A via's pad is taken as 0.4 um square."""
    _, layer, box, _ = target
    along = 0 if box[2] - box[0] >= box[3] - box[1] else 1
    margin = round(0.3 * technology.dbu)
    pad = round(0.2 * technology.dbu)
    taken = []
    for shape in shapes:
        if shape is target:
            continue
        kind, name, place, _ = shape
        if kind == "via":
            if layer not in technology.via_layers[name]:
                continue
            place = (place[0] - pad, place[1] - pad, place[0] + pad, place[1] + pad)
        elif name != layer:
            continue
        if place[2] < box[0] - margin or place[0] > box[2] + margin or place[3] < box[1] - margin or place[1] > box[3] + margin:
            continue
        taken.append((place[along] - margin, place[along + 2] + margin))
    start, best = box[along], None
    for low, high in sorted(taken) + [(box[along + 2], box[along + 2])]:
        if low > start and (best is None or low - start > best[1] - best[0]):
            best = (start, low)
        start = max(start, high)
    if best is None:
        return None

    # The segment's ends beyond the margins stay with the net, each a micron long at least, so that no pad that they
    # join falls below the minimum area.
    end = technology.dbu
    best = (max(best[0], box[along] + end + margin), min(best[1], box[along + 2] - end - margin))
    if best[1] - best[0] < technology.dbu:
        return None
    def part(low, high):
        return (low, box[1], high, box[3]) if along == 0 else (box[0], low, box[2], high)
    ends = [("patch", layer, part(low, high), 0) for low, high in ((box[along], best[0] - margin),
                                                                   (best[1] + margin, box[along + 2])) if high > low]
    return part(*best), ends


def branch_target(technology, shapes, point, layers):
    """The segment on the given layers nearest to a point that has room for a pin, the longer one on a tie, with its
    pin box and ends."""
    candidates = []
    for shape in shapes:
        kind, layer, box, length = shape
        if kind != "segment" or layer not in layers:
            continue
        distance = max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])
        candidates.append((distance, -length, shape))
    for _, _, shape in sorted(candidates, key=lambda candidate: candidate[:2]):
        pin = branch_pin(technology, shapes, shape)
        if pin:
            return (shape,) + pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF with the edits made and the touched nets unwired")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--branches", required=True, help="branches of nets that keep their base wiring")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--held", nargs="+", required=True, help="layers on which no touched net may have wire")
    parser.add_argument("--route", nargs="+", required=True, help="routing layers, on which a branch may end")
    parser.add_argument("--report", required=True, help="table of the touched nets' wire in the base")
    parser.add_argument("--branch-pins", required=True, help="for each branch net, the segment it ends on")
    parser.add_argument("--out", required=True, help="DEF for routing, with every other net's wiring special")
    arguments = parser.parse_args()

    touched = read_net_list(arguments.nets)
    branches = read_branches(arguments.branches)
    moved = {name: set(new_pins) for name, _, _, new_pins in branches}
    start_head, start_nets, _ = read_nets(arguments.start)
    units = [line.split() for line in start_head if line.startswith("UNITS DISTANCE MICRONS")]
    technology = Technology(arguments.lef, start_head, int(units[0][3]))

    # REMOVED WIRING
    # The base wiring of each touched net without a branch is removed, so any of it on a held layer would change
    # that mask.
    lines = ["Wiring removed", "%-48s %6s  %s" % ("net", "held", "base shapes by layer")]
    findings = []
    for name in touched:
        if name in moved:
            continue
        counts = {}
        if name in start_nets:
            connections, wiring = split_entry(start_nets[name])
            counts = layer_counts(technology, wiring_shapes(technology, connections, wiring))
        held = sum(counts.get(layer, 0) for layer in arguments.held)
        lines.append("%-48s %6d  %s" % (name, held, " ".join("%s %d" % item for item in sorted(counts.items()))))
        if held:
            findings.append("net %s has %d shapes on held layers in the base (%s)" % (
                name, held, ", ".join("%s %d" % (layer, counts[layer]) for layer in arguments.held if counts.get(layer))))

    # KEPT WIRING
    # A branched net is held whole but for one segment near its new pins, which becomes the branch net's pin.
    lines += ["", "Wiring kept with a branch", "%-48s %-14s %6s  %s" % ("net", "branch", "held", "branch pin, new pins")]
    targets = {}
    for name, branch, point, new_pins in branches:
        connections, wiring = split_entry(start_nets[name])
        shapes = wiring_shapes(technology, connections, wiring)
        counts = layer_counts(technology, shapes)
        held = sum(counts.get(layer, 0) for layer in arguments.held)
        targets[name] = branch_target(technology, shapes, point, arguments.route)
        if targets[name] is None:
            findings.append("net %s has no segment on %s with room for a branch" % (name, ", ".join(arguments.route)))
            continue
        (_, layer, _, _), box, _ = targets[name]
        lines.append("%-48s %-14s %6d  %s ( %d %d ) ( %d %d ), %s" % (
            name, branch, held, layer, *box, ", ".join("/".join(pin) for pin in new_pins)))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join("HELD " + line for line in lines))
    if findings:
        print("\n".join("ERROR " + finding for finding in findings))
        return 1

    # HELD WIRING
    # A branched net is held without the segment its branch ends on, and part of that segment becomes the branch
    # net's pin. The rest of the segment stays empty, too narrow for another net's wire.
    head, nets, tail = read_nets(arguments.patched)
    held_entries = []
    kept = {}
    branch_of = {name: (branch, new_pins) for name, branch, _, new_pins in branches}
    for name, entry in nets.items():
        connections, wiring = split_entry(entry)
        if name in touched and name not in moved or not wiring:
            kept[name] = entry
            continue
        shapes = wiring_shapes(technology, connections, wiring)
        if name in moved:
            branch, new_pins = branch_of[name]
            if branch in nets:
                sys.exit("branch net %s exists in %s" % (branch, arguments.patched))
            shapes.remove(targets[name][0])
            shapes += targets[name][2]
            connections = connections[:2] + without_pins(connections[2:], moved[name])
            kept[branch] = ["    - %s %s + USE SIGNAL ;\n" % (branch, " ".join("( %s %s )" % pin for pin in new_pins))]
        held_entries += special_entry(technology, name, connections[2:], shapes)
    with open(arguments.branch_pins, "w") as handle:
        for name, branch, _, _ in branches:
            handle.write("%s %s %d %d %d %d\n" % ((branch, targets[name][0][1]) + targets[name][1]))

    # The held nets leave the NETS section for the SPECIALNETS section, and both counts follow.
    out = []
    special = False
    for line in head:
        tokens = line.split()
        if tokens[:1] == ["SPECIALNETS"]:
            special = True
            out.append("SPECIALNETS %d ;\n" % (int(tokens[1]) + len(nets) + len(branches) - len(kept)))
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
    print("HOLD %d nets as special wiring, %d left to route and %d branches, in %s" % (
        len(nets) + len(branches) - len(kept), len(touched) - len(moved), len(branches), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
