#!/usr/bin/env python3
"""ECO C connection list: overrun flags in STATUS [27:24] and the new ID, mapped onto the spared base's spare cells."""

import argparse
import re
import sys

from def_wiring import Technology, layer_counts, read_nets, split_entry, wiring_shapes
from eco_edits import Netlist, equals, logic
from hold_nets import branch_target

CORES = 4
STATUS = 0x01
TRIGGER = 0x03
ID_BEFORE = 0x5452_4401
ID_AFTER = 0x5452_4402
HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1")
MAX_FANOUT = 8

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="final netlist of the spared base")
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the spared base")
parser.add_argument("--liberty", required=True)
parser.add_argument("--lef", required=True, help="technology LEF")
parser.add_argument("--avoid", help="spares that the router found no access to, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist, args.liberty)
register = netlist.register

# BASE LAYOUT
# Places of the cells, and the nets whose wiring reaches a held layer: such a net cannot be touched.
head, def_nets, _ = read_nets(args.def_path)
units = int([line.split() for line in head if line.startswith("UNITS DISTANCE MICRONS")][0][3])
technology = Technology(args.lef, head, units)
places = {}
in_components = False
for line in head:
    if line.startswith("COMPONENTS "):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    elif in_components:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            places[found.group(1)] = (int(found.group(3)) / units, int(found.group(4)) / units)
held_cache = {}
branch_cache = {}

# The metal-only stage branches a net that gains loads from one of its segments on these layers.
BRANCH_LAYERS = ("Metal2", "Via2", "Metal3", "Via3", "Metal4")


def def_name(name):
    """A netlist name as the DEF writes it."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:].strip())
    return name


def held_shapes(net):
    name = def_name(net)
    if name not in held_cache:
        count = 0
        if name in def_nets:
            connections, wiring = split_entry(def_nets[name])
            counts = layer_counts(technology, wiring_shapes(technology, connections, wiring))
            count = sum(counts.get(layer, 0) for layer in HELD_LAYERS)
        held_cache[name] = count
    return held_cache[name]


def branchable(net):
    """Whether the net's base wiring has a segment that a new branch can start from."""
    name = def_name(net)
    if name not in branch_cache:
        found = True
        if name in def_nets:
            connections, wiring = split_entry(def_nets[name])
            shapes = wiring_shapes(technology, connections, wiring)
            found = branch_target(technology, shapes, (0, 0), BRANCH_LAYERS) is not None
        branch_cache[name] = found
    return branch_cache[name]


def place(instance):
    name = def_name(instance)
    if name not in places:
        raise LookupError(f"{instance} has no place in the DEF")
    return places[name]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SPARES
# Spares are named spare_CLUSTER_INDEX. Each is taken once, from the cluster nearest the logic it serves.
spares = {}
for name, (master, pins) in netlist.instances.items():
    found = re.fullmatch(r"spare_(\w+?_\d+)_(\d+)", name)
    if found:
        spares.setdefault(found.group(1), []).append((int(found.group(2)), name, master))
for members in spares.values():
    members.sort()
taken = set()
if args.avoid:
    # Held wiring of other nets shuts in the output pin of some spares, so they are passed over.
    with open(args.avoid) as avoid:
        for line in avoid:
            name = line.split("#")[0].strip()
            if name:
                if name not in netlist.instances:
                    raise LookupError(f"{args.avoid} names {name}, which is no instance")
                taken.add(name)
avoid_names = set(taken)
cluster_places = {}
for cluster, members in spares.items():
    points = [place(name) for _, name, _ in members]
    cluster_places[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def take(master, clusters, near):
    """A free spare of the master in the listed clusters, nearest the point."""
    best = None
    for cluster in clusters:
        for _, name, spare_master in spares.get(cluster, []):
            if spare_master != master or name in taken:
                continue
            cost = distance(place(name), near)
            if best is None or cost < best[0]:
                best = (cost, name)
    if best is None:
        raise LookupError(f"no free {master} in {' '.join(clusters)}")
    taken.add(best[1])
    return best[1]


def clusters_of(prefix):
    found = sorted(cluster for cluster in spares if cluster.startswith(prefix + "_"))
    if not found:
        raise LookupError(f"no spare cluster {prefix}_*")
    return found


# LIST
lines = []
loads_added = {}
new_nets = []


def statement(text):
    lines.append(text)


def output_pin(master):
    outputs = netlist.cells[master][0]
    return next(iter(outputs))


def use_net(net):
    """A net that takes one more load, below the fanout limit. A net that only gains loads keeps its base wiring and
    gets a branch, so it may have shapes on held layers."""
    count = len(netlist.loads.get(net, [])) + loads_added.get(net, 0) + 1
    if count > MAX_FANOUT:
        raise LookupError(f"{net} would drive {count} loads")
    loads_added[net] = loads_added.get(net, 0) + 1
    return net


def gate(master, clusters, near, label, **inputs):
    """A spare of the master with its inputs moved off their tie net; returns its new output net."""
    name = take(master, clusters, near)
    output = f"eco_c_{label}"
    new_nets.append(output)
    statement(f"# {label}")
    statement(f"net {output}")
    statement(f"connect {def_name(name)} {output_pin(master)} {output}")
    for pin, net in inputs.items():
        statement(f"connect {def_name(name)} {pin} {def_name(use_net(net))}")
    return output


def capacity(net):
    return MAX_FANOUT - len(netlist.loads.get(net, [])) - loads_added.get(net, 0)


def pick(hits, what, loads=1):
    """Of the nets that carry a signal in the wanted polarity and can take a branch, the one with room, preferring
    nets below the held layers."""
    usable = [net for net in hits if capacity(net) >= loads and branchable(net)]
    if not usable:
        raise LookupError(f"no net with room carries {what}: {hits}")
    return min(usable, key=lambda net: (held_shapes(net) > 0, -capacity(net)))


def find(support, target, what, levels=8, polarity=True, loads=1, clusters=None, near=None):
    """A net that carries the signal, or a spare buffer's copy of it where no such net has room for the loads."""
    hits = [net for net, same in netlist.find([signal[0] for signal in support], target, levels) if same == polarity]
    try:
        return pick(hits, what, loads)
    except LookupError:
        if clusters is None:
            raise
    source = pick(hits, what, 1)
    label = re.sub(r"\W+", "_", what.replace("the ", "")).strip("_")
    return gate("sg13g2_buf_4", clusters, near, f"{label}_copy", A=source)


# REGISTER FILE SIGNALS
request = register(r"u_register_file\.u_request_sync\.q\$.*")
last_request = register(r"u_register_file\.last_request\$.*")
ready_seen_low = register(r"u_register_file\.ready_seen_low\$.*")
core_ready = register(r"u_register_file\.u_core_ready_sync\.q\$.*")
write = register(r"u_register_ring\.command_write\$.*")
address = [register(rf"u_register_ring\.command_address\[{bit}\]\$.*") for bit in range(8)]
command_data = [register(rf"u_register_ring\.command_data\[{bit}\]\$.*") for bit in range(32)]
frozen = register(r"u_register_file\.frozen\$.*")
drained = register(r"u_register_file\.drained\$.*")
access = [request, last_request, ready_seen_low, core_ready]


def execute(values, mask):
    return (logic(values, mask, request) & (mask ^ logic(values, mask, last_request))
            & logic(values, mask, ready_seen_low) & logic(values, mask, core_ready))


def arm(values, mask):
    held = logic(values, mask, frozen) & (mask ^ logic(values, mask, drained))
    return (execute(values, mask) & logic(values, mask, write) & equals(values, mask, address, TRIGGER)
            & logic(values, mask, command_data[0]) & (mask ^ held))


def status_write(values, mask):
    return execute(values, mask) & logic(values, mask, write) & equals(values, mask, address, STATUS)


def status_read(values, mask):
    return (mask ^ logic(values, mask, write)) & equals(values, mask, address, STATUS)


# Each decode is taken from the base where a net carries it. A net with no room for the four loads gives one load to a
# spare buffer beside the register file, which drives them.
west = clusters_of("west")
register_file_point = place([name for name in netlist.instances if name.startswith("\\u_register_file.trigger_armed$")][0])
write_net = find(access + [write] + address, status_write, "the STATUS write", loads=CORES, clusters=west,
                 near=register_file_point)
arm_net = find(access + [write] + address + [command_data[0], frozen, drained], arm, "the arm", levels=10, loads=CORES,
               clusters=west, near=register_file_point)
read_net = find([write] + address, status_read, "the STATUS read select", loads=CORES, clusters=west,
                near=register_file_point)

# ERROR DECODE
# Each lane's Error of core c is valid & TCODE 8 & SRC c, from the lane's S5 input registers, beside its decoder:
# TCODE bits 5, 4, 2, 1 and 0 and SRC bits 3 and 2 low, TCODE bit 3 high.
VALID, TCODE, SRC = 140, 133, 129
errors = []
for lane in range(2):
    def decoded(bit, lane=lane):
        net, inverted = register(rf"u_field_decoder{lane}\.decoded\[{bit}\]\$.*")
        if inverted:
            raise LookupError(f"decoded[{bit}] of lane {lane} holds its complement")
        return net
    tcode = [decoded(TCODE + bit) for bit in range(6)]
    source = [decoded(SRC + bit) for bit in range(4)]
    clusters = clusters_of(f"decoder{lane}")
    near = place([name for name in netlist.instances if name.startswith(f"\\u_field_decoder{lane}.decoded[{TCODE}]$")][0])
    high_zero = gate("sg13g2_nor4_1", clusters, near, f"lane{lane}_tcode_high_zero",
                     A=tcode[5], B=tcode[4], C=tcode[2], D=tcode[1])
    low_zero = gate("sg13g2_nor3_1", clusters, near, f"lane{lane}_low_zero", A=tcode[0], B=source[3], C=source[2])
    error = gate("sg13g2_and4_1", clusters, near, f"lane{lane}_error", A=high_zero, B=low_zero, C=tcode[3],
                 D=decoded(VALID))
    # SRC bits 1 and 0 already drive up to six loads, so each takes one inverter and the core decodes read that
    # and its complement.
    source_low = [gate("sg13g2_inv_1", clusters, near, f"lane{lane}_src{bit}_low", A=source[bit]) for bit in range(2)]
    source_high = [gate("sg13g2_inv_1", clusters, near, f"lane{lane}_src{bit}_high", A=source_low[bit])
                   for bit in range(2)]
    lane_errors = []
    for core in range(CORES):
        bits = [source_low[bit] if (core >> bit) & 1 else source_high[bit] for bit in range(2)]
        match = gate("sg13g2_nor2_1", clusters, near, f"lane{lane}_src_is_{core}", A=bits[1], B=bits[0])
        # The spare mux keeps A0 on its tie-low net, so it gives S & A1.
        lane_errors.append(gate("sg13g2_mux2_1", clusters, near, f"lane{lane}_error_core{core}", A1=match, S=error))
    errors.append(lane_errors)

# SET PULSES
# The two lanes' decodes meet beside the state registers, and a strong spare buffer drives each pulse to the register
# file at the west edge.
state = clusters_of("state")
sets = []
for core in range(CORES):
    near = register_file_point
    none = gate("sg13g2_nor2_1", state, near, f"no_error_core{core}", A=errors[0][core], B=errors[1][core])
    pulse = gate("sg13g2_inv_1", state, near, f"error_core{core}", A=none)
    sets.append(gate("sg13g2_buf_8", state, near, f"error_core{core}_west", A=pulse))

# FLAGS AND READ
# next = set | (flag & !(STATUS write & data[24 + c]) & !arm); the read bit takes old | (STATUS read & flag).
for core in range(CORES):
    response = [name for name in netlist.instances if name.startswith(f"\\u_register_file.response_data[{24 + core}]$")]
    if len(response) != 1:
        raise LookupError(f"response_data[{24 + core}]: {len(response)} registers")
    response_point = place(response[0])
    # A spare flop whose output net offers no segment for the flag's branches is passed over.
    flop = take("sg13g2_sdfrbpq_1", west, response_point)
    while not branchable(netlist.instances[flop][1]["Q"]):
        avoid_names.add(flop)
        flop = take("sg13g2_sdfrbpq_1", west, response_point)
    flag = netlist.instances[flop][1]["Q"]
    data_net, inverted = command_data[24 + core]
    if inverted:
        raise LookupError(f"command_data[{24 + core}] holds its complement")
    keep = gate("sg13g2_a21oi_1", west, response_point, f"keep_core{core}", A1=write_net, A2=data_net, B1=arm_net)
    held = gate("sg13g2_mux2_1", west, response_point, f"held_core{core}", A1=flag, S=keep)
    not_next = gate("sg13g2_nor2_1", west, response_point, f"not_next_core{core}", A=sets[core], B=held)
    next_state = gate("sg13g2_inv_1", west, response_point, f"next_core{core}", A=not_next)
    statement(f"# overrun flag of core {core}")
    statement(f"connect {def_name(flop)} D {next_state}")

    # The read mux of each bit ends in a NAND whose output runs to the west on held layers, so the read is not
    # moved off it. One input X of that NAND takes X & !(STATUS read & flag) instead, which forces the bit to 1 on a
    # STATUS read with the flag set and leaves every other read as it was (the bit reads 0 on STATUS before ECO C).
    old = netlist.instances[response[0]][1]["D"]
    final = netlist.driver[old][0]
    final_master, final_pins = netlist.instances[final]
    if not re.fullmatch(r"sg13g2_nand\d_\d", final_master):
        raise LookupError(f"the read of STATUS bit {24 + core} ends in {final_master} {final}, not a NAND")
    inputs = [(pin, net) for pin, net in final_pins.items() if pin in netlist.cells[final_master][1]
              and not held_shapes(net) and len(netlist.loads.get(net, [])) == 1]
    if not inputs:
        raise LookupError(f"no input of {final} can take the read of STATUS bit {24 + core}")
    final_point = place(final)
    pin, term = min(inputs, key=lambda item: distance(place(netlist.driver[item[1]][0]), final_point))
    shown = gate("sg13g2_mux2_1", west, response_point, f"read_core{core}", A1=flag, S=read_net)
    hidden = gate("sg13g2_inv_1", west, response_point, f"not_read_core{core}", A=shown)
    term_net = term
    loads_added[term_net] = loads_added.get(term_net, 0) - 1
    kept = gate("sg13g2_mux2_1", sorted(spares), final_point, f"read_term_bit{24 + core}", A1=hidden, S=term_net)
    statement(f"connect {def_name(final)} {pin} {kept}")

# ID
# Each bit that changes moves from one tie cell of its pair to the other.
for bit in range(32):
    before = (ID_BEFORE >> bit) & 1
    after = (ID_AFTER >> bit) & 1
    if before == after:
        continue
    cells = {}
    for kind, pin in (("high", "L_HI"), ("low", "L_LO")):
        name = f"\\u_register_file.u_id.g_bit[{bit}].u_{kind}"
        if name not in netlist.instances:
            raise LookupError(f"no tie cell {name.strip()}")
        cells[kind] = (name, pin)
    used, unused = (cells["high"], cells["low"]) if before else (cells["low"], cells["high"])
    bit_net = netlist.instances[used[0]][1][used[1]]
    if held_shapes(bit_net):
        raise LookupError(f"ID bit {bit} net {bit_net} has shapes on held layers")
    statement(f"# ID bit {bit} from {before} to {after}")
    statement(f"disconnect {def_name(used[0])} {used[1]}")
    statement(f"connect {def_name(unused[0])} {unused[1]} {def_name(bit_net)}")

counts = {}
for name in sorted(taken - avoid_names):
    master = netlist.instances[name][0]
    counts[master] = counts.get(master, 0) + 1
with open(args.out, "w") as out:
    out.write("# ECO C on the spared base: overrun flags in STATUS [27:24] and ID 0x5452_4402\n")
    out.write(f"# written by scripts/eco_c.py from {args.netlist}\n")
    out.write("# spares taken: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) + "\n\n")
    out.write("\n".join(lines) + "\n")
print(f"ECO C: {sum(counts.values())} spares taken ({', '.join(f'{master} {count}' for master, count in sorted(counts.items()))}),"
      f" {len(lines)} lines written to {args.out}")
