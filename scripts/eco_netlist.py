"""Flat gate netlist with the kit's cell functions, for finding ECO control nets by function."""

import re


# LIBERTY
def read_functions(liberty):
    """Cell name -> (output pin -> function text, list of input pins)."""
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            cells[cell] = ({}, [])
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found and cell:
            pin = found.group(1)
            direction = None
            continue
        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if found and cell and pin:
            direction = found.group(1)
            if direction == "input":
                cells[cell][1].append(pin)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin and direction == "output":
            cells[cell][0][pin] = found.group(1)
    return cells


def compile_function(text):
    """A cell function over bit-parallel integers: each pin value holds one bit per input pattern."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        code = term()
        while peek() == "+":
            take()
            code = f"({code} | {term()})"
        return code

    def term():
        code = factor()
        while peek() in ("*", "^"):
            operator = "&" if take() == "*" else "^"
            code = f"({code} {operator} {factor()})"
        return code

    def factor():
        token = take()
        if token == "!":
            return f"(MASK ^ {factor()})"
        if token == "(":
            code = expression()
            take()
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return token

    code = expression()
    compiled = compile(code, text, "eval")
    return lambda values, mask: eval(compiled, {}, dict(values, MASK=mask))


# NETLIST
class Netlist:
    def __init__(self, verilog, liberty):
        self.cells = read_functions(liberty)
        self.functions = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(verilog).read()
        for found in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            master, name, body = found.groups()
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.instances[name] = (master, pins)
            outputs, inputs = self.cells.get(master, ({}, []))
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master][0][pin])
        return self.functions[key]

    def is_register(self, name):
        master = self.instances[name][0]
        return "df" in master or "dl" in master or master.startswith("RM_")

    def value(self, net, support, mask, depth=12, cache=None):
        """Bit-parallel value of a net over the support's patterns, or None if its cone leaves the support."""
        cache = {} if cache is None else cache
        if net in support:
            return support[net]
        if net in cache:
            return cache[net]
        result = None
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = mask
        elif depth > 0 and net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if not (self.is_register(name) or master.startswith("sg13g2_tie")):
                values = {}
                for input_pin in self.cells[master][1]:
                    value = self.value(pins.get(input_pin, ""), support, mask, depth - 1, cache)
                    if value is None:
                        break
                    values[input_pin] = value
                else:
                    result = self.function(master, pin)(values, mask)
        cache[net] = result
        return result

    @staticmethod
    def patterns(support):
        """Every assignment of the support nets, one bit per pattern."""
        count = 1 << len(support)
        mask = (1 << count) - 1
        values = {}
        for index, net in enumerate(support):
            period = 1 << index
            block = ((1 << period) - 1) << period
            word = 0
            for start in range(0, count, 2 * period):
                word |= block << start
            values[net] = word
        return values, mask

    def fanout_nets(self, sources, levels):
        """Nets driven by gates within a number of levels downstream of the source nets."""
        found = []
        frontier = list(sources)
        seen = set(sources)
        for _ in range(levels):
            next_frontier = []
            for net in frontier:
                for name, _pin in self.loads.get(net, []):
                    master, pins = self.instances[name]
                    if self.is_register(name):
                        continue
                    for pin in self.cells.get(master, ({}, []))[0]:
                        out = pins.get(pin)
                        if out and out not in seen:
                            seen.add(out)
                            found.append(out)
                            next_frontier.append(out)
            frontier = next_frontier
        return found

    def find(self, support, target, levels=4):
        """Nets downstream of the support whose function of it is target, or its complement.

        target takes a dict of bit-parallel support values and the mask, and returns the wanted word."""
        values, mask = self.patterns(support)
        want = target(values, mask)
        matches = []
        cache = {}
        for net in self.fanout_nets(support, levels):
            word = self.value(net, values, mask, cache=cache)
            if word == want:
                matches.append((net, True))
            elif word is not None and word == mask ^ want:
                matches.append((net, False))
        return matches

    def register(self, pattern):
        """The one register whose instance name matches the regular expression: (Q net, inverted).

        Registers that reset to 1 are built from reset-to-0 flops that hold the complement."""
        hits = [name for name in self.instances if re.fullmatch(pattern, name.lstrip("\\"))]
        if len(hits) != 1:
            raise LookupError(f"{pattern}: {len(hits)} registers match")
        master, pins = self.instances[hits[0]]
        return pins["Q"], bool(re.search(r"\$_DFFE?_P[PN]1", hits[0]))

    def register_output(self, pattern):
        return self.register(pattern)[0]


def logic(values, mask, signal):
    """Logical value of a register signal (net, inverted) over the patterns."""
    net, inverted = signal
    return mask ^ values[net] if inverted else values[net]


def endpoints(netlist, net, limit=20000):
    """Registers and macros that a net reaches through gates, by instance name."""
    found = set()
    seen = {net}
    frontier = [net]
    while frontier and len(seen) < limit:
        next_frontier = []
        for current in frontier:
            for name, pin in netlist.loads.get(current, []):
                if netlist.is_register(name):
                    found.add(name)
                    continue
                master, pins = netlist.instances[name]
                for output in netlist.cells.get(master, ({}, []))[0]:
                    out = pins.get(output)
                    if out and out not in seen:
                        seen.add(out)
                        next_frontier.append(out)
        frontier = next_frontier
    return found
