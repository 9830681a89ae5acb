import sys
from collections import Counter

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_nets(path):
    """The lines up to the NETS statement, each net's lines by name in file order, and the lines from END NETS on."""
    head, nets, tail = [], {}, []
    section = "head"
    entry = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "tail":
                tail.append(line)
                continue
            if line.startswith("END NETS"):
                if entry is not None:
                    sys.exit("%s: the NETS section ends inside net %s" % (path, entry[0]))
                section = "tail"
                tail.append(line)
                continue
            if entry is None:
                tokens = line.split()
                if tokens[:1] != ["-"]:
                    sys.exit("%s: net entry expected, found: %s" % (path, line.strip()))
                entry = (tokens[1], [])
            entry[1].append(line)
            if line.rstrip().endswith(";"):
                nets[entry[0]] = entry[1]
                entry = None
    if section != "tail":
        sys.exit("%s: no complete NETS section" % path)
    return head, nets, tail


def split_entry(lines):
    """A net's statement as tokens, parted into its connections and options and its wiring."""
    tokens = " ".join(lines).split()
    if tokens[-1] == ";":
        tokens = tokens[:-1]
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in WIRING:
            return tokens[:index], tokens[index:]
    return tokens, []


def read_net_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_branches(path):
    """Branches of nets that keep their base wiring, as (net, branch net, (x, y), new pins), the point being the
    middle of the new pins and a pin an (instance, pin) pair."""
    branches = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) < 6 or len(words) % 2:
                sys.exit("%s: expected NET BRANCH X Y INSTANCE PIN ..., found: %s" % (path, line.strip()))
            pins = [tuple(words[index:index + 2]) for index in range(4, len(words), 2)]
            branches.append((words[0], words[1], (int(words[2]), int(words[3])), pins))
    return branches


def without_pins(connections, pins):
    """A net's connections and options with the given (instance, pin) pairs left out."""
    kept = []
    index = 0
    while index < len(connections):
        if connections[index] == "(":
            end = connections.index(")", index)
            if tuple(connections[index + 1:index + 3]) in pins:
                index = end + 1
                continue
            kept += connections[index:end + 1]
            index = end + 1
        else:
            kept.append(connections[index])
            index += 1
    return kept


def shape_counts(technology, entry):
    """How often each wire shape of a net occurs, a shape taken without its length."""
    connections, wiring = split_entry(entry)
    return Counter(shape[:3] for shape in wiring_shapes(technology, connections, wiring))


class Technology:
    """Routing widths and via layers from the technology LEF and a DEF's own vias and non-default rules."""

    def __init__(self, lef_path, def_head, dbu):
        self.dbu = dbu
        self.widths = {}
        self.via_layers = {}
        self.layer_types = {}
        self.rules = {}
        block = None
        name = None
        with open(lef_path) as handle:
            for line in handle:
                tokens = line.replace(";", " ").split()
                if not tokens:
                    continue
                keyword = tokens[0].upper()
                if keyword == "PROPERTYDEFINITIONS" or block == "PROPERTYDEFINITIONS":
                    block = None if keyword == "END" else "PROPERTYDEFINITIONS"
                elif block is None and keyword in ("LAYER", "VIA") and len(tokens) > 1:
                    block, name = keyword, tokens[1]
                    if block == "VIA":
                        self.via_layers[name] = []
                elif block is not None and keyword == "END" and tokens[1:2] == [name]:
                    block = None
                elif block == "LAYER" and keyword == "TYPE":
                    self.layer_types[name] = tokens[1].upper()
                elif block == "LAYER" and keyword == "WIDTH" and len(tokens) == 2 and name not in self.widths:
                    self.widths[name] = round(float(tokens[1]) * dbu)
                elif block == "VIA" and keyword == "LAYER":
                    self.via_layers[name].append(tokens[1])

        # DEF vias name their three layers, and each non-default rule its widths.
        section = None
        rule = None
        for line in def_head:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("VIAS", "NONDEFAULTRULES"):
                section = tokens[0]
            elif tokens[0] == "END":
                section = None
            elif section == "VIAS" and tokens[0] == "-" and "LAYERS" in tokens:
                index = tokens.index("LAYERS")
                self.via_layers[tokens[1]] = tokens[index + 1:index + 4]
            elif section == "NONDEFAULTRULES" and tokens[0] == "-":
                rule = self.rules.setdefault(tokens[1], {})
            elif section == "NONDEFAULTRULES" and tokens[:2] == ["+", "LAYER"] and "WIDTH" in tokens:
                rule[tokens[2]] = int(tokens[tokens.index("WIDTH") + 1])

    def cut_layer(self, via):
        layers = self.via_layers.get(via)
        if not layers:
            sys.exit("via %s is defined in neither the LEF nor the DEF" % via)
        cuts = [layer for layer in layers if self.layer_types.get(layer) == "CUT"]
        return cuts[0] if cuts else layers[1]

    def other_metal(self, via, layer):
        metals = [name for name in self.via_layers[via] if self.layer_types.get(name) == "ROUTING"]
        others = [name for name in dict.fromkeys(metals) if name != layer]
        return others[0] if others else layer


def wiring_shapes(technology, options, wiring):
    """Shapes of a net's regular wiring as (kind, layer or via, box or place, length): segments and patches with
    their boxes, vias at their places. A segment is as wide as its rule says and reaches half its width past each end
    unless the end gives its own extension."""
    rule = None
    if "NONDEFAULTRULE" in options:
        rule = technology.rules.get(options[options.index("NONDEFAULTRULE") + 1])
    shapes = []
    statements = []
    for index, token in enumerate(wiring):
        if token in WIRING and wiring[index - 1] == "+" or token == "NEW":
            statements.append([])
        elif token == "+":
            if index + 1 < len(wiring) and wiring[index + 1] in WIRING:
                continue
            break
        elif statements:
            statements[-1].append(token)
    for statement in statements:
        if not statement:
            continue
        layer = statement[0]
        index = 1
        tapered = False
        point = None
        while index < len(statement):
            token = statement[index]
            if token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                tapered = tapered or token.startswith("TAPER")
                index += 1 if token == "TAPER" else 2
                continue
            width = technology.widths[layer] if tapered or rule is None else rule.get(layer, technology.widths[layer])
            if token == "(":
                end = statement.index(")", index)
                values = statement[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    length = abs(x - point[0]) + abs(y - point[1])
                    shapes.append(("segment", layer, segment_box(point, (x, y, extension), width), length))
                point = (x, y, extension)
                index = end + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
                shapes.append(("patch", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), 0))
                index += 7
            elif token == "VIRTUAL":
                end = statement.index(")", index)
                values = statement[index + 2:end]
                point = (int(values[0]), int(values[1]), width // 2)
                index = end + 1
            elif token in ORIENTATIONS:
                sys.exit("turned via %s %s is not read" % (statement[index - 1], token))
            else:
                shapes.append(("via", token, (point[0], point[1]), 0))
                layer = technology.other_metal(token, layer)
                point = (point[0], point[1], technology.widths[layer] // 2)
                index += 1
    return shapes


def segment_box(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if x1 == x2:
        low, high = (y1, e1), (y2, e2)
        if y2 < y1:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    low, high = (x1, e1), (x2, e2)
    if x2 < x1:
        low, high = high, low
    return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)


def layer_counts(technology, shapes):
    """Shapes by layer, a via counted on its cut layer."""
    counts = {}
    for kind, name, _, _ in shapes:
        layer = technology.cut_layer(name) if kind == "via" else name
        counts[layer] = counts.get(layer, 0) + 1
    return counts
