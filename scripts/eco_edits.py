"""Writes the edit list of an ECO stage: new gates and flops at control nets found by function."""

import re

from eco_netlist import Netlist, logic


def db_name(name):
    """A Verilog name as the layout database spells it: escaped names keep their brackets escaped."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:].strip())
    return name


def tcl_word(name):
    return "{" + db_name(name) + "}"


class Edits:
    def __init__(self, netlist, prefix):
        self.netlist = netlist
        self.prefix = prefix
        self.lines = []
        self.count = 0
        self.flops = []
        self.anchor = None

    def output_pin(self, master):
        outputs = self.netlist.cells[master][0]
        if len(outputs) != 1:
            raise ValueError(f"{master} has {len(outputs)} outputs")
        return next(iter(outputs))

    def gate(self, master, label, near=None, **pins):
        """A new gate, placed next to the instance near if given; returns the name of its new output net."""
        self.count += 1
        name = f"{self.prefix}_{self.count}_{label}"
        inputs = self.netlist.cells[master][1]
        if sorted(pins) != sorted(inputs):
            raise ValueError(f"{master} needs {inputs}, got {sorted(pins)}")
        output = name + "_out"
        pins[self.output_pin(master)] = output
        self.lines.append(f"eco_cell {master} {tcl_word(name)} {{{self.pin_list(pins)}}}")
        near = near or self.anchor
        if near:
            self.lines.append(f"eco_near {tcl_word(name)} {tcl_word(near)}")
        return output

    def flop(self, master, name, near=None, **pins):
        self.lines.append(f"eco_flop {master} {tcl_word(name)} {{{self.pin_list(pins)}}}")
        near = near or self.anchor
        if near:
            self.lines.append(f"eco_near {tcl_word(name)} {tcl_word(near)}")
        self.flops.append(name)
        return pins["Q"]

    def reconnect(self, instance, pin, net):
        self.lines.append(f"eco_reconnect {tcl_word(instance)} {pin} {tcl_word(net)}")

    def move_loads(self, net, new_net, keep_pins=("SCD",)):
        """Every load of a net but scan inputs moves to another net.

        A scan path that ran through a moved buffer or inverter pair goes back onto the net itself, so the chain keeps
        the register's value."""
        moved = 0
        for instance, pin in self.netlist.loads.get(net, []):
            if pin in keep_pins:
                continue
            self.reconnect(instance, pin, new_net)
            moved += 1
            for scan_instance, inverted in self.scan_inputs_behind(instance):
                if inverted:
                    raise LookupError(f"{scan_instance} takes {net} inverted through {instance}")
                self.reconnect(scan_instance, "SCD", net)
        if not moved:
            raise LookupError(f"{net} has no load to move")
        return moved

    def scan_inputs_behind(self, instance):
        """Scan inputs fed through buffers and inverters from a repeater, each with its polarity."""
        found = []
        stack = [(instance, False)]
        while stack:
            name, inverted = stack.pop()
            master, pins = self.netlist.instances[name]
            if master.startswith("sg13g2_inv"):
                inverted = not inverted
            elif not master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                continue
            output = pins.get("Y") or pins.get("X")
            for load, pin in self.netlist.loads.get(output, []):
                if pin == "SCD":
                    found.append((load, inverted))
                else:
                    stack.append((load, inverted))
        return found

    @staticmethod
    def pin_list(pins):
        return " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins.items())

    def comment(self, text):
        self.lines.append(f"# {text}")

    def write(self, path, header):
        with open(path, "w") as out:
            out.write(f"# {header}\n")
            out.write("\n".join(self.lines) + "\n")


def only(matches, what):
    """The first net found with the wanted polarity, or a clear failure."""
    if not matches:
        raise LookupError(f"no net computes {what}")
    return matches[0]


def find_net(netlist, support, target, what, levels=6, polarity=True):
    """A net whose function of the support signals is target, in the polarity asked for."""
    nets = [signal[0] for signal in support]
    hits = [net for net, same in netlist.find(nets, target, levels) if same == polarity]
    # Of several copies of the signal, the one with the fewest loads takes the new ones.
    hits.sort(key=lambda net: len(netlist.loads.get(net, [])))
    if not hits:
        raise LookupError(f"no net computes {what}{'' if polarity else ' (inverted)'}")
    return hits[0]


def find_or_join(edits, netlist, support, target, what, label, levels=6, care=None):
    """A net that computes target where care is 1, or else a new two-input gate on two nets that together do.

    A fresh synthesis of the start layout may fold a decode into wider logic, so that no single net is left that
    computes it alone. care takes the same arguments as target; without it every pattern counts."""
    nets = [signal[0] for signal in support]
    values, mask = netlist.patterns(nets)
    want = target(values, mask)
    counted = care(values, mask) if care else mask
    words = {}
    cache = {}
    for net in sorted(netlist.fanout_nets(nets, levels), key=lambda net: len(netlist.loads.get(net, []))):
        word = netlist.value(net, values, mask, cache=cache)
        if word is None:
            continue
        if (word ^ want) & counted == 0:
            return net
        if word not in words:
            words[word] = net
    if care:
        raise LookupError(f"no net computes {what} where it counts")
    # An OR of two nets inside the goal, or an AND of two nets that cover it; the inverting gates take the
    # complement as their goal.
    joins = (("sg13g2_or2_1", want, "or"), ("sg13g2_and2_1", want, "and"),
             ("sg13g2_nor2_1", mask ^ want, "or"), ("sg13g2_nand2_1", mask ^ want, "and"))
    for master, goal, kind in joins:
        if kind == "or":
            parts = [word for word in words if word & ~goal == 0]
        else:
            parts = [word for word in words if goal & ~word == 0]
        for first in parts:
            for second in parts:
                joined = first | second if kind == "or" else first & second
                if first < second and joined == goal:
                    edits.comment(f"{what}: no single net, so {words[first]} and {words[second]} are joined")
                    return edits.gate(master, label, A=words[first], B=words[second])
    raise LookupError(f"no net or pair of nets computes {what}")


def equals(values, mask, signals, value):
    word = mask
    for index, signal in enumerate(signals):
        bit = logic(values, mask, signal)
        word &= bit if (value >> index) & 1 else mask ^ bit
    return word


def plain(signal):
    """The Q net of a register that holds its value as it is."""
    net, inverted = signal
    if inverted:
        raise ValueError(f"{net} holds the complement of its register")
    return net


def reset_net(netlist, instance_pattern):
    """The reset net of an existing register, for a new flop beside it."""
    hits = [name for name in netlist.instances if re.fullmatch(instance_pattern, name.lstrip("\\"))]
    if not hits:
        raise LookupError(f"no register matches {instance_pattern}")
    return netlist.instances[hits[0]][1]["RESET_B"]


__all__ = ["Edits", "Netlist", "equals", "find_net", "logic", "plain", "reset_net", "db_name"]
