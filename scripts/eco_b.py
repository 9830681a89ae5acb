#!/usr/bin/env python3
"""ECO B edits: the overwrite pulse of each ring and the sticky overflow flags behind STATUS [23:16]."""

import argparse

from eco_edits import Edits, Netlist, equals, find_net, logic, plain, reset_net

CORES = 4
STATUS = 0x01
TRIGGER = 0x03

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist, args.liberty)
edits = Edits(netlist, "eco_b")
register = netlist.register

# RECORD BUS
bus_store = [register(rf"u_output_port\.bus_store\[{bit}\]\$.*") for bit in range(2)]
bus_core = [register(rf"u_output_port\.bus_core\[{bit}\]\$.*") for bit in range(6)]


def store_low(values, mask, core):
    return logic(values, mask, bus_store[0]) & equals(values, mask, bus_core[0:3], core)


def store_high(values, mask, core):
    return logic(values, mask, bus_store[1]) & equals(values, mask, bus_core[3:6], core)


# OVERWRITE PULSE
# The ring's full_next is count >= 512 after the stores. The pulse is full_next & ((count[9] & any) | (count[0] & both)):
# a full ring overflows on one store, and 511 on two; both stores imply any.
pulses = []
for core in range(CORES):
    edits.comment(f"overwrite pulse of ring {core}")
    count = [register(rf"g_ring\[{core}\]\.u_ring\.record_count\[{bit}\]\$.*") for bit in range(10)]
    bus = bus_store + bus_core

    def any_store(values, mask, core=core):
        return store_low(values, mask, core) | store_high(values, mask, core)

    def both_store(values, mask, core=core):
        return store_low(values, mask, core) & store_high(values, mask, core)

    def full_next(values, mask, count=count, any_store=any_store, both_store=both_store):
        ones = equals(values, mask, count[1:9], 0xFF)
        low = logic(values, mask, count[0])
        return logic(values, mask, count[9]) | (ones & ((low & any_store(values, mask)) | ((mask ^ low) & both_store(values, mask))))

    any_net = find_net(netlist, bus, any_store, f"any store of ring {core}")
    both_net = find_net(netlist, bus, both_store, f"both stores of ring {core}")
    not_needed = edits.gate("sg13g2_a22oi_1", f"not_needed{core}", A1=plain(count[9]), A2=any_net, B1=plain(count[0]), B2=both_net)
    try:
        full_net = find_net(netlist, bus + count, full_next, f"full_next of ring {core}", levels=8)
        pulses.append(edits.gate("sg13g2_nor2b_1", f"pulse{core}", A=not_needed, B_N=full_net))
    except LookupError:
        not_full = find_net(netlist, bus + count, full_next, f"full_next of ring {core}", levels=8, polarity=False)
        pulses.append(edits.gate("sg13g2_nor2_1", f"pulse{core}", A=not_needed, B=not_full))

# REGISTER ACCESS
request = register(r"u_register_file\.u_request_sync\.q\$.*")
last_request = register(r"u_register_file\.last_request\$.*")
ready_seen_low = register(r"u_register_file\.ready_seen_low\$.*")
core_ready = register(r"u_register_file\.u_core_ready_sync\.q\$.*")
write = register(r"u_register_ring\.command_write\$.*")
address = [register(rf"u_register_ring\.command_address\[{bit}\]\$.*") for bit in range(8)]
arm_data = register(r"u_register_ring\.command_data\[0\]\$.*")
frozen = register(r"u_register_file\.frozen\$.*")
drained = register(r"u_register_file\.drained\$.*")
access = [request, last_request, ready_seen_low, core_ready]


def execute(values, mask):
    return (logic(values, mask, request) & (mask ^ logic(values, mask, last_request))
            & logic(values, mask, ready_seen_low) & logic(values, mask, core_ready))


def arm(values, mask):
    held = logic(values, mask, frozen) & (mask ^ logic(values, mask, drained))
    return (execute(values, mask) & logic(values, mask, write) & equals(values, mask, address, TRIGGER)
            & logic(values, mask, arm_data) & (mask ^ held))


edits.comment("STATUS write and read decode")
execute_net = find_net(netlist, access, execute, "execute")
not_write_strobe = find_net(netlist, access + [write], lambda values, mask: execute(values, mask) & logic(values, mask, write),
                            "write strobe", polarity=False)
status_net = find_net(netlist, address, lambda values, mask: equals(values, mask, address, STATUS), "STATUS address")
arm_net = find_net(netlist, access + [write] + address + [arm_data, frozen, drained], arm, "arm", levels=10)
# The flags and their decode sit with the status registers, on the leaves kept free there.
beside = [name for name in netlist.instances if name.startswith("\\u_register_file.trigger_armed$")][0]
status_write = edits.gate("sg13g2_nor2b_1", "status_write", A=not_write_strobe, B_N=status_net, near=beside)
execute_status = edits.gate("sg13g2_and2_1", "execute_status", A=execute_net, B=status_net, near=beside)
status_read = edits.gate("sg13g2_nor2b_1", "status_read", A=plain(write), B_N=execute_status, near=beside)

# FLAGS
reset = reset_net(netlist, r"u_register_file\.trigger_armed\$.*")
for core in range(CORES):
    edits.comment(f"overflow flag of core {core}")
    flag = f"eco_b_overflow{core}"
    data = register(rf"u_register_ring\.command_data\[{16 + core}\]\$.*")
    keep = edits.gate("sg13g2_nand2_1", f"keep{core}", A=status_write, B=plain(data), near=beside)
    not_held = edits.gate("sg13g2_a21oi_1", f"not_held{core}", A1=flag, A2=keep, B1=pulses[core], near=beside)
    next_state = edits.gate("sg13g2_nor2_1", f"next{core}", A=arm_net, B=not_held, near=beside)
    edits.flop("sg13g2_sdfrbpq_1", f"\\u_register_file.overflow[{core}]$_DFF_PP0_ ", D=next_state, RESET_B=reset, Q=flag,
               near=beside)

    response = [name for name in netlist.instances if name.startswith(f"\\u_register_file.response_data[{16 + core}]$")]
    if len(response) != 1:
        raise LookupError(f"response_data[{16 + core}]: {len(response)} registers")
    old_data = netlist.instances[response[0]][1]["D"]
    new_data = edits.gate("sg13g2_a21o_1", f"read{core}", A1=status_read, A2=flag, B1=old_data, near=response[0])
    edits.reconnect(response[0], "D", new_data)

edits.write(args.out, f"generated by scripts/eco_b.py from {args.netlist}")
print(f"ECO B: {edits.count} gates, {len(edits.flops)} flops written to {args.out}")
