#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys


def sections(path):
    """Statements of the COMPONENTS and NETS sections, each as a list of tokens."""
    found = {"COMPONENTS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if current is None:
                if tokens[0] in found:
                    current = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == current:
                current = None
                continue
            statement.extend(tokens)
            if statement[-1] == ";":
                found[current].append(statement[:-1])
                statement = []
    return found


def read_def(path):
    found = sections(path)
    cells = {}
    for tokens in found["COMPONENTS"]:
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        cells[name] = {"master": master, "place": place}

    nets = {}
    for tokens in found["NETS"]:
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        use = "SIGNAL"
        wiring = []
        keyword = None
        for token in tokens[index:]:
            if token == "+":
                keyword = None
                continue
            if keyword is None:
                keyword = token
                continue
            if keyword == "USE":
                use = token
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring.append(token)
        nets[name] = {"pins": pins, "use": use, "wiring": " ".join(wiring)}
    return cells, nets


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Netlist:
    def __init__(self, cells, nets, buffers, inverters):
        self.cells = cells
        self.nets = nets
        self.buffers = buffers
        self.inverters = inverters
        self.net_of = {}
        for name, net in nets.items():
            for pin in net["pins"]:
                self.net_of[pin] = name

    def master(self, name):
        return self.cells[name]["master"] if name in self.cells else ""

    def is_repeater(self, name):
        return matches(self.master(name), self.buffers + self.inverters)

    def tree(self, net):
        """Nets of the same signal downstream of a net, through buffers and pairs of inverters."""
        found = [(net, 0)]
        seen = {net}
        for name, inverted in found:
            for inst, pin in self.nets[name]["pins"]:
                if pin != "A" or not self.is_repeater(inst):
                    continue
                flip = 1 if matches(self.master(inst), self.inverters) else 0
                for output in ("X", "Y"):
                    out = self.net_of.get((inst, output))
                    if out and out not in seen:
                        seen.add(out)
                        found.append((out, inverted ^ flip))
        return [name for name, inverted in found if not inverted]

    def source(self, net):
        """The register or port that drives a net through buffers."""
        for _ in range(64):
            pins = self.nets[net]["pins"]
            ports = [pin for inst, pin in pins if inst == "PIN"]
            drivers = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin in ("Q", "X", "Y")]
            if not drivers:
                return ports[0] if ports else "-"
            inst, pin = drivers[0]
            if pin == "Q" or not matches(self.master(inst), self.buffers):
                return inst
            net = self.net_of.get((inst, "A"))
            if net is None:
                return inst
        return "-"

    def scan_next(self, flop):
        net = self.net_of.get((flop, "Q"))
        if net is None:
            return "-"
        found = []
        for name in self.tree(net):
            for inst, pin in self.nets[name]["pins"]:
                if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out")):
                    found.append(pin if inst == "PIN" else inst)
        return " ".join(found) if found else "-"


def compare(start_path, result_path, options):
    start_cells, start_nets = read_def(start_path)
    result_cells, result_nets = read_def(result_path)
    is_fill = lambda cell: matches(cell["master"], options.fill)

    start_names = {name for name, cell in start_cells.items() if not is_fill(cell)}
    result_names = {name for name, cell in result_cells.items() if not is_fill(cell)}
    added = sorted(result_names - start_names)
    removed = sorted(start_names - result_names)
    kept = sorted(start_names & result_names)
    resized = [name for name in kept if start_cells[name]["master"] != result_cells[name]["master"]]
    moved = [name for name in kept if start_cells[name]["place"] != result_cells[name]["place"]]

    start_fill = {(cell["master"], cell["place"]) for cell in start_cells.values() if is_fill(cell)}
    result_fill = {(cell["master"], cell["place"]) for cell in result_cells.values() if is_fill(cell)}

    common_nets = set(start_nets) & set(result_nets)
    # A new net with wires counts as rerouted, as sign-off's frozen check counts it.
    rerouted = sorted(
        name for name, net in result_nets.items()
        if net["wiring"] and (name not in start_nets or start_nets[name]["wiring"] != net["wiring"]))
    reconnected = sorted(name for name in common_nets if sorted(start_nets[name]["pins"]) != sorted(result_nets[name]["pins"]))

    # CLOCK TREE
    # Its cells are the repeaters and gates on clock nets, not the registers and banks that they clock.
    def clock_cells(cells, nets):
        tree = {}
        for net in nets.values():
            if net["use"] != "CLOCK":
                continue
            for inst, pin in net["pins"]:
                if inst != "PIN" and not matches(cells[inst]["master"], options.clock_sinks):
                    tree[inst] = (cells[inst]["master"], cells[inst]["place"])
        return tree

    start_tree = clock_cells(start_cells, start_nets)
    result_tree = clock_cells(result_cells, result_nets)
    leaves_grown = sorted(
        name for name in common_nets
        if start_nets[name]["use"] == "CLOCK" and len(result_nets[name]["pins"]) != len(start_nets[name]["pins"]))

    # NEW FLOPS
    netlist = Netlist(result_cells, result_nets, options.buffers, options.inverters)
    flops = []
    for name in added:
        if not matches(result_cells[name]["master"], options.flops):
            continue
        scd = netlist.net_of.get((name, "SCD"))
        clock = netlist.net_of.get((name, "CLK"))
        flops.append({
            "name": name,
            "master": result_cells[name]["master"],
            "clock_leaf": clock or "-",
            "leaf_loads": len(result_nets[clock]["pins"]) - 1 if clock else 0,
            "scan_before": netlist.source(scd) if scd else "-",
            "scan_after": netlist.scan_next(name),
        })

    return {
        "start": start_path,
        "result": result_path,
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "fill_start": len(start_fill),
        "fill_result": len(result_fill),
        "fill_changed": len(start_fill ^ result_fill),
        "nets_added": len(set(result_nets) - set(start_nets)),
        "nets_removed": len(set(start_nets) - set(result_nets)),
        "nets_reconnected": len(reconnected),
        "nets_rerouted": len(rerouted),
        "clock_tree_unchanged": start_tree == result_tree,
        "clock_leaves_grown": leaves_grown,
        "added": {name: result_cells[name]["master"] for name in added},
        "removed": {name: start_cells[name]["master"] for name in removed},
        "resized": {name: [start_cells[name]["master"], result_cells[name]["master"]] for name in resized},
        "moved": moved,
        "rerouted": rerouted,
        "new_flops": flops,
    }


def rst_table(record, title):
    def literal(text):
        return "``%s``" % text

    lines = [
        ".. list-table:: %s" % title,
        "   :header-rows: 1",
        "",
        "   * - Figure",
        "     - Count",
    ]
    rows = [
        ("Cells added", record["cells_added"]),
        ("Cells removed", record["cells_removed"]),
        ("Cells resized", record["cells_resized"]),
        ("Cells moved", record["cells_moved"]),
        ("Fill cells, start and result", "%d, %d (%d differ)" % (record["fill_start"], record["fill_result"], record["fill_changed"])),
        ("Nets added", record["nets_added"]),
        ("Nets with other pins", record["nets_reconnected"]),
        ("Nets rerouted", record["nets_rerouted"]),
        ("Clock tree cells unchanged", "yes" if record["clock_tree_unchanged"] else "no"),
    ]
    for label, value in rows:
        lines += ["   * - %s" % label, "     - %s" % value]
    if record["new_flops"]:
        lines += [
            "",
            ".. list-table:: New registers",
            "   :header-rows: 1",
            "",
            "   * - Register",
            "     - Clock leaf (loads)",
            "     - Scan input from",
            "     - Scan output to",
        ]
        for flop in record["new_flops"]:
            lines += [
                "   * - %s" % literal(flop["name"]),
                "     - %s (%d)" % (literal(flop["clock_leaf"]), flop["leaf_loads"]),
                "     - %s" % literal(flop["scan_before"]),
                "     - %s" % literal(flop["scan_after"]),
            ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--result", required=True, help="DEF of the result")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--title", default="Layout changes")
    parser.add_argument("--fill", action="append", default=["sg13g2_fill_*", "sg13g2_decap_*"])
    parser.add_argument("--flops", action="append", default=["sg13g2_sdf*", "sg13g2_df*"])
    parser.add_argument("--buffers", action="append", default=["sg13g2_buf_*", "sg13g2_dlygate*"])
    parser.add_argument("--inverters", action="append", default=["sg13g2_inv_*"])
    parser.add_argument("--clock-sinks", action="append", default=["sg13g2_sdf*", "sg13g2_df*", "RM_IHPSG13_*"])
    parser.add_argument("--max-cells-added", type=int, help="fail above this many added cells")
    parser.add_argument("--max-cells-moved", type=int, help="fail above this many moved cells")
    options = parser.parse_args()

    record = compare(options.start, options.result, options)
    with open(options.json, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(options.rst, "w") as handle:
        handle.write(rst_table(record, options.title))
    print("ECO record: %d added, %d removed, %d resized, %d moved, %d nets rerouted, clock tree %s, %d new registers" % (
        record["cells_added"], record["cells_removed"], record["cells_resized"], record["cells_moved"],
        record["nets_rerouted"], "unchanged" if record["clock_tree_unchanged"] else "changed", len(record["new_flops"])))

    failures = []
    if options.max_cells_added is not None and record["cells_added"] > options.max_cells_added:
        failures.append("%d cells added, limit %d" % (record["cells_added"], options.max_cells_added))
    if options.max_cells_moved is not None and record["cells_moved"] > options.max_cells_moved:
        failures.append("%d cells moved, limit %d" % (record["cells_moved"], options.max_cells_moved))
    for failure in failures:
        print("FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
