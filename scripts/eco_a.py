#!/usr/bin/env python3
"""ECO A edits: address and timestamp validity per core, cleared by an Error message of the core."""

import argparse

import re

from eco_edits import Edits, Netlist, equals, find_net, find_or_join, logic, plain, reset_net
from eco_netlist import endpoints

CORES = 4
TC_ERROR = 8
TWO_FIELDS = (2, 3, 13)
THREE_FIELDS = (4, 5, 9, 10, 11)

# S4 register bits of decoded_t, from its most significant field down
VALID = 140
TCODE = 133
SOURCE = 129
CORE = 125
SAME_CORE = 124
WATCHPOINT = 119
SYNC = 118
REPLACE_TIMESTAMP = 83
OUT_SYNC = 103          # rebuilt_t

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist, args.liberty)
edits = Edits(netlist, "eco_a")
register = netlist.register


def decoded(lane, bit):
    return register(rf"u_field_decoder{lane}\.decoded\[{bit}\]\$.*")


def instance(pattern):
    hits = [name for name in netlist.instances if name.lstrip("\\").startswith(pattern)]
    if len(hits) != 1:
        raise LookupError(f"{pattern}: {len(hits)} instances")
    return hits[0]


def in_set(values, mask, signals, codes):
    word = 0
    for code in codes:
        word |= equals(values, mask, signals, code)
    return word


reset = reset_net(netlist, r"u_reconstruction\.synchronized\[0\]\$.*")
lanes = []
for lane in range(2):
    fields = {
        "valid": decoded(lane, VALID),
        "tcode": [decoded(lane, TCODE + bit) for bit in range(6)],
        "source": [decoded(lane, SOURCE + bit) for bit in range(4)],
        "core": [decoded(lane, CORE + bit) for bit in range(CORES)],
        "watchpoint": decoded(lane, WATCHPOINT),
        "sync": decoded(lane, SYNC),
        "replace_timestamp": decoded(lane, REPLACE_TIMESTAMP),
        "header": [register(rf"u_field_decoder{lane}\.s3_header\[{bit}\]\$.*") for bit in range(6)],
    }
    for signal in fields["tcode"] + fields["source"] + fields["core"]:
        plain(signal)
    lanes.append(fields)

# S3: MORE THAN ONE FIELD
# Revision A's synthesis dropped fields_over[1], which only the TSTAMP-present bit reads. Lane 0 counts field ends
# over beats 1 to 11; lane 1 has two beats after the header.
edits.comment("fields_over[1] of lane 0: two field ends in beats 1 to 11")
field_end = [None] + [register(rf"u_beat_aligner\.slot0_field_end\[{beat}\]\$.*") for beat in range(1, 12)]


def at_least(values, mask, signals, count):
    seen = [mask] + [0] * count
    for signal in signals:
        bit = logic(values, mask, signal)
        for index in range(count, 0, -1):
            seen[index] |= seen[index - 1] & bit
    return seen[count]


two_of_ten = find_net(netlist, [field_end[beat] for beat in range(1, 11)],
                      lambda values, mask: at_least(values, mask, field_end[1:11], 2), "two field ends in beats 1 to 10", levels=12)
one_of_nine = find_net(netlist, [field_end[beat] for beat in range(1, 10)],
                       lambda values, mask: at_least(values, mask, field_end[1:10], 1), "a field end in beats 1 to 9", levels=12)
one_of_ten = edits.gate("sg13g2_or2_1", "one_of_ten", A=one_of_nine, B=plain(field_end[10]))
over0 = edits.gate("sg13g2_a21o_1", "over0", A1=one_of_ten, A2=plain(field_end[11]), B1=two_of_ten)
over_flop0 = edits.flop("sg13g2_sdfrbpq_1", "\\u_field_decoder0.s3_over[1]$_DFF_PP0_ ", D=over0,
                        RESET_B=reset_net(netlist, r"u_field_decoder0\.s3_over\[2\]\$.*"), Q="eco_a_s3_over0")

edits.comment("fields_over[1] of lane 1: field ends on beats 1 and 2")
head2 = plain(register(r"u_beat_aligner\.slot1_mark_head\[2\]\$.*"))
long = plain(register(r"u_beat_aligner\.slot1_long\$.*"))
over1 = edits.gate("sg13g2_and2_1", "over1", A=head2, B=long)
over_flop1 = edits.flop("sg13g2_sdfrbpq_1", "\\u_field_decoder1.s3_over$_DFF_PP0_ ", D=over1,
                        RESET_B=reset_net(netlist, r"u_field_decoder1\.s3_cut\$.*"), Q="eco_a_s3_over1")

# S4: TSTAMP PRESENT
edits.comment("TSTAMP present, lane 0: the field after the listed ones")
header0 = lanes[0]["header"]
over = {bit: register(rf"u_field_decoder0\.s3_over\[{bit}\]\$.*") for bit in (2, 3)}
two0 = find_net(netlist, header0, lambda values, mask: in_set(values, mask, header0, TWO_FIELDS), "two-field types of lane 0")
# The select below acts only where two0 is 0, so a net that also takes in the two-field types serves as well.
# Where synthesis left no such net, types 4 and 5 are decoded anew and joined to a net of types 9 to 11.
try:
    three0 = find_or_join(edits, netlist, header0, lambda values, mask: in_set(values, mask, header0, THREE_FIELDS),
                          "three-field types of lane 0", "three0",
                          care=lambda values, mask: mask ^ in_set(values, mask, header0, TWO_FIELDS))
except LookupError:
    nine_to_eleven = find_net(netlist, header0, lambda values, mask: in_set(values, mask, header0, (9, 10, 11)),
                              "types 9 to 11 of lane 0")
    bit = [plain(signal) for signal in header0]
    low_pair = edits.gate("sg13g2_nor4_1", "low_pair0", A=bit[5], B=bit[4], C=bit[3], D=bit[1])
    three0 = edits.gate("sg13g2_a21o_1", "three0", A1=low_pair, A2=bit[2], B1=nine_to_eleven)
later0 = edits.gate("sg13g2_mux2_1", "later0", S=three0, A0=plain(over[3]), A1=plain(over[2]))
present_d0 = edits.gate("sg13g2_mux2_1", "present_d0", S=two0, A0=later0, A1=over_flop0)
present0 = edits.flop("sg13g2_sdfrbpq_1", "\\u_field_decoder0.timestamp_present$_DFF_PP0_ ", D=present_d0,
                      RESET_B=reset_net(netlist, r"u_field_decoder0\.s3_over\[2\]\$.*"), Q="eco_a_present0")

edits.comment("TSTAMP present, lane 1: only two-field types fit its slot")
header1 = lanes[1]["header"]
two1 = find_net(netlist, header1, lambda values, mask: in_set(values, mask, header1, TWO_FIELDS), "two-field types of lane 1")
present_d1 = edits.gate("sg13g2_and2_1", "present_d1", A=two1, B=over_flop1)
present1 = edits.flop("sg13g2_sdfrbpq_1", "\\u_field_decoder1.timestamp_present$_DFF_PP0_ ", D=present_d1,
                      RESET_B=reset_net(netlist, r"u_field_decoder1\.s3_cut\$.*"), Q="eco_a_present1")

# REPLACE SELECTS
# The sync bit of a lane feeds two kinds of logic: the keep masks of the bases, which the address replace select
# takes over, and the synchronized flag, which keeps it. Synthesis folded the masks into several gates, so each
# load of the sync bit is sorted by the registers it reaches.
SYNC_ENDS = re.compile(r"u_reconstruction\.(synchronized\[|out[01]\[%d\])" % OUT_SYNC)
ADDRESS_ENDS = re.compile(r"u_reconstruction\.(program_base|data_base|out[01]\[(7\d|8\d|9\d|10[01])\])")


def sync_loads(lane):
    """The loads of a lane's sync bit, through buffers, that build the keep masks; the first is the program mask's."""
    moved = []
    nets = [plain(lanes[lane]["sync"])]
    while nets:
        net = nets.pop()
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if pin == "SCD":
                continue
            if master.startswith("sg13g2_buf"):
                nets.append(pins["X"])
                continue
            output = pins[next(iter(netlist.cells[master][0]))]
            reached = [end.lstrip("\\") for end in endpoints(netlist, output)]
            to_sync = [end for end in reached if SYNC_ENDS.match(end)]
            to_address = [end for end in reached if ADDRESS_ENDS.match(end)]
            if to_sync and to_address:
                raise LookupError(f"{name} of lane {lane}'s sync bit reaches both the bases and the synchronized flag")
            if to_address:
                moved.append((name, pin, any("program_base" in end for end in to_address)))
            elif not to_sync:
                raise LookupError(f"{name} of lane {lane}'s sync bit reaches neither the bases nor the synchronized flag")
    if not moved:
        raise LookupError(f"no load of lane {lane}'s sync bit builds a keep mask")
    moved.sort(key=lambda load: not load[2])
    return [(name, pin) for name, pin, _ in moved]


# The reconstruction side of the change sits together beside lane 1's keep mask, the end of its longest path.
edits.anchor = sync_loads(1)[0][0]

# The SRC bits cross from the field decoders to the state logic: each gets a strong copy beside its register, so that
# the register itself keeps its short load.
source0 = []
source1 = []
for lane, copies in ((0, source0), (1, source1)):
    for bit in range(2):
        register_name = instance(f"u_field_decoder{lane}.decoded[{SOURCE + bit}]$")
        copies.append(edits.gate("sg13g2_buf_4", f"source{lane}_{bit}", A=plain(lanes[lane]["source"][bit]),
                                 near=register_name))

# ERROR MESSAGES
# Active-low per core: valid & TCODE 8 & SRC == c.
not_error = []
errors = []
for lane, fields in enumerate(lanes):
    edits.comment(f"Error decode, lane {lane}")
    tcode = [plain(signal) for signal in fields["tcode"]]
    source = [plain(signal) for signal in fields["source"]]
    copies = source0 if lane == 0 else source1
    # The decode starts beside the lane's registers, so that only its result crosses to the state logic.
    beside_lane = instance(f"u_field_decoder{lane}.decoded[{TCODE + 3}]$")
    high_zero = edits.gate("sg13g2_nor4_1", f"error_high{lane}", A=tcode[5], B=tcode[4], C=tcode[2], D=tcode[1], near=beside_lane)
    low_zero = edits.gate("sg13g2_nor3_1", f"error_low{lane}", A=tcode[0], B=source[3], C=source[2], near=beside_lane)
    error = edits.gate("sg13g2_and4_2", f"error{lane}", A=high_zero, B=low_zero, C=tcode[3], D=plain(fields["valid"]),
                       near=beside_lane)
    if lane == 0:
        # Lane 0's decode also feeds lane 1's reads, and its wire to the state logic is too much load for the gate.
        error = edits.gate("sg13g2_buf_8", f"error_strong{lane}", A=error, near=beside_lane)
    errors.append(error)
    source_zero = edits.gate("sg13g2_nor2_1", f"source_zero{lane}", A=copies[1], B=copies[0])
    not_error.append([
        edits.gate("sg13g2_nand2_1", f"not_error{lane}_0", A=error, B=source_zero),
        edits.gate("sg13g2_nand3b_1", f"not_error{lane}_1", A_N=copies[1], B=error, C=copies[0]),
        edits.gate("sg13g2_nand3b_1", f"not_error{lane}_2", A_N=copies[0], B=error, C=copies[1]),
        edits.gate("sg13g2_nand3_1", f"not_error{lane}_3", A=error, B=copies[1], C=copies[0]),
    ])

# ADDRESS FIELD
# Also decoded beside the lane's registers, so that the TCODE bits drive no long wire.
address_field = []
for lane, fields in enumerate(lanes):
    tcode = [plain(signal) for signal in fields["tcode"]]
    beside_lane = instance(f"u_field_decoder{lane}.decoded[{TCODE + 3}]$")
    no_bits = edits.gate("sg13g2_nor2_1", f"no_address_bits{lane}", A=tcode[2], B=tcode[3], near=beside_lane)
    field = edits.gate("sg13g2_nor2_2", f"address_field{lane}", A=no_bits, B=plain(fields["watchpoint"]), near=beside_lane)
    if lane == 0:
        field = edits.gate("sg13g2_buf_8", f"address_field_strong{lane}", A=field, near=beside_lane)
    address_field.append(field)

# VALIDITY FLOPS
# A flag that resets to 1 is a reset-to-0 flop that holds its complement, as synthesis builds it; Q_N gives the flag.
core0 = [plain(signal) for signal in lanes[0]["core"]]
core1 = [plain(signal) for signal in lanes[1]["core"]]
flags = {}
for kind in ("address", "timestamp"):
    flags[kind] = [f"eco_a_{kind}_valid{core}" for core in range(CORES)]

# A lane reads its flags by SRC; the one-hot core bits carry the long state selects.

edits.comment("flags read by lane 0 (active low), from the flops that hold the complement")
invalid_read0 = {}
for kind in ("address", "timestamp"):
    lost = [f"eco_a_{kind}_lost{core}" for core in range(CORES)]
    invalid_read0[kind] = edits.gate("sg13g2_mux4_1", f"{kind}_invalid0", A0=lost[0], A1=lost[1], A2=lost[2], A3=lost[3],
                                     S0=source0[0], S1=source0[1])

sync0 = plain(lanes[0]["sync"])
sync1 = plain(lanes[1]["sync"])
timestamp_set0 = edits.gate("sg13g2_or2_1", "timestamp_set0", A="eco_a_present0", B=sync0)
timestamp_set1 = edits.gate("sg13g2_or2_1", "timestamp_set1", A="eco_a_present1", B=sync1)
set0 = {"address": address_field[0], "timestamp": timestamp_set0}
set1 = {"address": address_field[1], "timestamp": timestamp_set1}

edits.comment("flags after lane 0, per core (active low)")
not_between = {}
for kind in ("address", "timestamp"):
    not_between[kind] = [edits.gate("sg13g2_a22oi_1", f"{kind}_between{core}", A1=flags[kind][core], A2=not_error[0][core],
                                    B1=core0[core], B2=set0[kind]) for core in range(CORES)]

# Lane 1 reads the flags of its SRC as lane 0 leaves them: (flag & !error ahead) | (lane 0 on that core & its set),
# which takes the Error through one gate less than a select of the per-core results.
edits.comment("lane 0 is an Error of lane 1's SRC (active low)")
same_high = edits.gate("sg13g2_xnor2_1", "same_source_high", A=source0[1], B=source1[1])
same_low = edits.gate("sg13g2_xnor2_1", "same_source_low", A=source0[0], B=source1[0])
not_ahead = edits.gate("sg13g2_nand3_1", "not_ahead", A=errors[0], B=same_high, C=same_low)

edits.comment("flags read by lane 1 (active low)")
lane0_on_source1 = edits.gate("sg13g2_mux4_1", "lane0_on_source1", A0=core0[0], A1=core0[1], A2=core0[2], A3=core0[3],
                              S0=source1[0], S1=source1[1])
invalid_read1 = {}
for kind in ("address", "timestamp"):
    chosen = edits.gate("sg13g2_mux4_1", f"{kind}_read1", A0=flags[kind][0], A1=flags[kind][1], A2=flags[kind][2],
                        A3=flags[kind][3], S0=source1[0], S1=source1[1])
    invalid_read1[kind] = edits.gate("sg13g2_a22oi_1", f"{kind}_invalid1", A1=chosen, A2=not_ahead, B1=lane0_on_source1,
                                     B2=set0[kind])

edits.comment("next state of the flags; the flop holds the complement")
for kind in ("address", "timestamp"):
    for core in range(CORES):
        kept = edits.gate("sg13g2_nor2b_1", f"{kind}_kept{core}", A=not_between[kind][core], B_N=not_error[1][core])
        not_next = edits.gate("sg13g2_a21oi_1", f"{kind}_next{core}", A1=core1[core], A2=set1[kind], B1=kept)
        edits.flop("sg13g2_sdfrbp_1", f"\\u_reconstruction.{kind}_valid[{core}]$_DFF_PP1_ ", D=not_next, RESET_B=reset,
                   Q=f"eco_a_{kind}_lost{core}", Q_N=flags[kind][core])


edits.comment("lane 0 replace selects")
address_replace0 = edits.gate("sg13g2_a21o_2", "address_replace0", A1=address_field[0], A2=invalid_read0["address"], B1=sync0)
for name, pin in sync_loads(0):
    edits.reconnect(name, pin, address_replace0)
timestamp_replace0 = edits.gate("sg13g2_a21o_2", "timestamp_replace0", A1="eco_a_present0", A2=invalid_read0["timestamp"],
                                B1=plain(lanes[0]["replace_timestamp"]))
edits.move_loads(plain(lanes[0]["replace_timestamp"]), timestamp_replace0)

edits.comment("lane 1 replace selects")
address_replace1 = edits.gate("sg13g2_a21o_2", "address_replace1", A1=address_field[1], A2=invalid_read1["address"], B1=sync1)
for name, pin in sync_loads(1):
    edits.reconnect(name, pin, address_replace1)
timestamp_replace1 = edits.gate("sg13g2_a21o_2", "timestamp_replace1", A1="eco_a_present1", A2=invalid_read1["timestamp"],
                                B1=plain(lanes[1]["replace_timestamp"]))
edits.move_loads(plain(lanes[1]["replace_timestamp"]), timestamp_replace1)

# SYNCHRONIZED FLAGS
# An Error clears its core's flag in stream order, and lane 1 does not take a flag that an Error in lane 0 cleared:
# each flop's next state is masked where revision A's differs.
edits.comment("lane 1 loses a synchronized flag to an Error ahead of it")
same_core = plain(decoded(1, SAME_CORE))
lost1 = edits.gate("sg13g2_nor3_1", "lost1", A=same_core, B=not_ahead, C=sync1)

for core in range(CORES):
    edits.comment(f"synchronized flag of core {core}")
    flop = instance(f"u_reconstruction.synchronized[{core}]$")
    old = netlist.instances[flop][1]["D"]
    cleared = edits.gate("sg13g2_o21ai_1", f"cleared{core}", A1=core0[core], A2=not_error[0][core], B1=not_error[1][core])
    kill = edits.gate("sg13g2_mux2_1", f"kill{core}", S=core1[core], A0=cleared, A1=lost1)
    edits.reconnect(flop, "D", edits.gate("sg13g2_nor2b_1", f"synchronized{core}", A=kill, B_N=old, near=flop))

edits.comment("SYNC bit of lane 1's record")
flop = instance(f"u_reconstruction.out1[{OUT_SYNC}]$")
old = netlist.instances[flop][1]["D"]
edits.reconnect(flop, "D", edits.gate("sg13g2_nor2b_1", "out1_sync", A=lost1, B_N=old, near=flop))

edits.write(args.out, f"generated by scripts/eco_a.py from {args.netlist}")
print(f"ECO A: {edits.count} gates, {len(edits.flops)} flops written to {args.out}")
