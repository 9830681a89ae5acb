#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

ORIENTS = {"N": 0, "W": 90, "S": 180, "E": 270, "FN": 0, "FW": 90, "FS": 180, "FE": 270}
# A flipped orientation mirrors the macro before it turns: FN and FE about the y axis, FS and FW about the x axis.
MIRRORS = {"FN": (-1, 1), "FE": (-1, 1), "FS": (1, -1), "FW": (1, -1)}
VIA_ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "VOLTAGE": 1, "FIXEDBUMP": 0}


def statements(text, section):
    match = re.search(r"^%s\s+\d*\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def clean(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.pins = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                self.block.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin]["direction"] = words[1]
            elif macro and pin and words[0] == "USE":
                self.pins[macro][pin]["use"] = words[1]
            elif macro and pin and words[0] == "RECT":
                self.pins[macro][pin]["rects"].append([float(value) for value in words[1:5]])
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = [value / self.units for value in die]
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
            entry = {"master": words[2], "status": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
            self.components[clean(words[1])] = entry
        self.pins = {}
        for statement in statements(text, "PINS"):
            name = clean(statement.split()[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "net": clean(net.group(1)) if net else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        for statement in statements(text, "BLOCKAGES"):
            if "PLACEMENT" not in statement:
                continue
            for box in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
                self.blockages.append([int(value) / self.units for value in box])
        self.special = statements(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "\n".join(self.special)))
        self.vias = {}
        for statement in statements(text, "VIAS"):
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            drawn = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement)
            self.vias[statement.split()[1]] = list(layers.groups()) if layers else list(dict.fromkeys(drawn))
        self.nets = {}
        self.net_layers = set()
        for statement in statements(text, "NETS"):
            name = clean(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_pin_groups(path):
    groups = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "group":
            groups.append({"name": words[1], "edge": words[2], "layer": words[3], "pins": []})
        else:
            groups[-1]["pins"].append(line)
    return groups


def turned_box(lef, component, units):
    width, height = lef.size[component["master"]]
    if ORIENTS.get(component["orient"], 0) in (90, 270):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return [x0, y0, x0 + width, y0 + height]


def turn_point(component, x, y):
    """A point relative to the macro's centre, after the instance's mirror and turn."""
    mirror = MIRRORS.get(component["orient"], (1, 1))
    x, y = x * mirror[0], y * mirror[1]
    for _ in range(ORIENTS[component["orient"]] // 90):
        x, y = -y, x
    return x, y


def pin_side(lef, component):
    """The edge that the macro's signal pins face after its turn."""
    width, height = lef.size[component["master"]]
    xs = []
    ys = []
    for pin in lef.pins[component["master"]].values():
        if pin["use"] != "SIGNAL":
            continue
        for rect in pin["rects"]:
            xs.append((rect[0] + rect[2]) / 2)
            ys.append((rect[1] + rect[3]) / 2)
    x, y = turn_point(component, sum(xs) / len(xs) - width / 2, sum(ys) / len(ys) - height / 2)
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def pin_heights(lef, component):
    """Each signal pin's height above the centre of the turned macro."""
    width, height = lef.size[component["master"]]
    heights = {}
    for name, pin in lef.pins[component["master"]].items():
        if pin["use"] == "SIGNAL" and pin["rects"]:
            rect = pin["rects"][0]
            heights[name] = round(turn_point(component, (rect[0] + rect[2]) / 2 - width / 2, (rect[1] + rect[3]) / 2 - height / 2)[1], 3)
    return heights


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        if good:
            self.passed += 1
            print("PASS %s: %s" % (name, detail))
        else:
            self.failed += 1
            print("FAIL %s: %s" % (name, detail))


def check_utilization(report, lef, floorplan, settings):
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core = [floorplan.die[0] + margin_x, floorplan.die[1] + margin_y, floorplan.die[2] - margin_x, floorplan.die[3] - margin_y]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    sram_area = 0.0
    for component in floorplan.components.values():
        width, height = lef.size[component["master"]]
        if component["master"] in lef.block:
            sram_area += width * height
        else:
            cell_area += width * height
    keepout_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in floorplan.blockages)
    utilization = cell_area / (core_area - sram_area - keepout_area)
    target = float(settings["utilization"])
    report.check("utilization", abs(utilization - target) <= 0.015,
                 "%.1f%% (%.0f um2 of cells over %.0f - %.0f - %.0f um2), target %.0f%%"
                 % (100 * utilization, cell_area, core_area, sram_area, keepout_area, 100 * target))
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = float(settings["aspect"])
    report.check("aspect", width > height and abs(width / height - aspect) <= 0.02,
                 "core %.2f x %.2f um, %.3f:1, long side south" % (width, height, width / height))
    return core


def check_macros(report, lef, placed, settings, core):
    grid = 5
    pairs = {}
    for name, component in placed.components.items():
        if component["master"] != settings["sram_master"]:
            continue
        numbers = re.findall(r"\d+", name)
        pairs.setdefault(int(numbers[0]), {})[int(numbers[1])] = (name, component)
    report.check("macro count", len(pairs) >= 3 and all(len(banks) == 2 for banks in pairs.values()),
                 "%d cores, two banks each" % len(pairs))
    previous_right = None
    for core_index in sorted(pairs):
        banks = pairs[core_index]
        boxes = {}
        for bank, (name, component) in sorted(banks.items()):
            box = turned_box(lef, component, placed.units)
            boxes[bank] = box
            facing = pin_side(lef, component)
            wanted = "east" if bank == 0 else "west"
            report.check("orientation %s" % name, facing == wanted and component["orient"] in ("W", "E", "FW", "FE"),
                         "turned %s, pins face %s" % (component["orient"], facing))
            report.check("grid %s" % name, component["x"] % grid == 0 and component["y"] % grid == 0,
                         "at (%.3f, %.3f)" % (box[0], box[1]))
            report.check("north edge %s" % name, abs(box[3] - core[3]) < 0.01 and component["status"] in ("FIXED", "FIRM"),
                         "top at %.3f, core top %.3f" % (box[3], core[3]))
            below = [block for block in placed.blockages
                     if abs(block[3] - box[1]) < 0.01 and block[0] <= box[0] + 0.01 and block[2] >= box[2] - 0.01]
            report.check("south keep-out %s" % name, bool(below), "%d blockage(s) under the bank" % len(below))
        # Matched order puts each pin at the height of its twin across the channel, mirrored order at the opposite one.
        heights = [pin_heights(lef, component) for _, component in (banks[0], banks[1])]
        order = settings.get("bank_pin_order", "mirrored")
        twins = [heights[1][pin] == (heights[0][pin] if order == "matched" else -heights[0][pin]) for pin in heights[0]]
        report.check("pin order core %d" % core_index, all(twins) and len(twins) > 0,
                     "%d of %d signal pins at the %s height of bank 0's, as the %s order asks"
                     % (sum(twins), len(twins), "same" if order == "matched" else "opposite", order))
        channel = boxes[1][0] - boxes[0][2]
        report.check("channel core %d" % core_index, channel > 0, "%.2f um between the pin edges" % channel)
        if previous_right is not None:
            gap = boxes[0][0] - previous_right
            covered = [block for block in placed.blockages
                       if block[0] <= previous_right + 0.01 and block[2] >= boxes[0][0] - 0.01 and block[3] >= core[3] - 0.01]
            report.check("pair order core %d" % core_index, gap > 0 and bool(covered),
                         "%.2f um keep-out west of core %d" % (gap, core_index))
        previous_right = boxes[1][2]
    field_bottom = min(turned_box(lef, component, placed.units)[1]
                       for banks in pairs.values() for _, component in banks.values())
    return field_bottom


def check_pins(report, placed, groups, field_bottom):
    die = placed.die
    tolerance = 1.0
    edges = {
        "south": lambda pin: abs(pin["y"] - die[1]) < tolerance,
        "north": lambda pin: abs(pin["y"] - die[3]) < tolerance,
        "west": lambda pin: abs(pin["x"] - die[0]) < tolerance,
        "east": lambda pin: abs(pin["x"] - die[2]) < tolerance,
    }
    listed = set()
    for group in groups:
        bad = []
        for name in group["pins"]:
            listed.add(name)
            pin = placed.pins.get(name)
            if pin is None or pin["x"] is None:
                bad.append("%s unplaced" % name)
            elif not edges[group["edge"]](pin) or pin["layer"] != group["layer"]:
                bad.append("%s on %s at (%.2f, %.2f)" % (name, pin["layer"], pin["x"], pin["y"]))
            elif group["edge"] in ("west", "east") and pin["y"] >= field_bottom:
                bad.append("%s beside the SRAM field" % name)
        report.check("pins %s" % group["name"], not bad,
                     "%d on the %s edge, %s" % (len(group["pins"]), group["edge"], "; ".join(bad[:5]) or group["layer"]))
    south = [name for group in groups if group["edge"] == "south" for name in group["pins"]]
    placed_south = [name for name in south if placed.pins.get(name, {}).get("x") is not None]
    order = sorted(placed_south, key=lambda name: placed.pins[name]["x"])
    report.check("south order", order == south, "%d pins west to east in the pin file's order" % len(south))
    signal = {name for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    report.check("pins listed", signal == listed, "ports not in the pin file: %s" % ", ".join(sorted(signal - listed)[:5]))


def clock_of(placed, lef, net, seen=0):
    """Follows a clock net back through buffers and clock gates to its port."""
    if seen > 64:
        return None
    for inst, pin in placed.nets.get(net, []):
        if inst == "PIN":
            return pin
        master = placed.components[inst]["master"]
        if lef.pins[master][pin]["direction"] != "OUTPUT":
            continue
        inputs = [name for name, entry in lef.pins[master].items()
                  if entry["direction"] == "INPUT" and entry["use"] in ("SIGNAL", "CLOCK")]
        clock_pins = [name for name in inputs if name in ("A", "CLK")]
        if not clock_pins:
            return None
        source = placed_net_of(placed, inst, clock_pins[0])
        return clock_of(placed, lef, source, seen + 1) if source else None
    return None


def placed_net_of(placed, inst, pin):
    return placed.pin_net.get((inst, pin))


def check_chains(report, lef, placed, settings):
    placed.pin_net = {}
    for net, terms in placed.nets.items():
        for term in terms:
            placed.pin_net[term] = net
    scan_masters = set(settings["scan_twins"].split()[1::2])
    flops = {name for name, component in placed.components.items() if component["master"] in scan_masters}
    # Each scan input is traced back through repair buffers to the flop or port that feeds it. On a routed layout
    # these include delay cells from hold repair and inverter pairs from timing repair.
    buffers = {name for name, component in placed.components.items()
               if re.match(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$", component["master"])}
    drivers = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if inst == "PIN" or (inst in buffers and pin in ("X", "Y")) or (inst in flops and pin == "Q"):
                drivers[net] = (inst, pin)

    def source(net):
        for _ in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst in buffers:
                net = placed.pin_net.get((inst, "A"))
                continue
            return "port:" + pin if inst == "PIN" else inst
        return None

    following = {}
    for inst in flops:
        following.setdefault(source(placed.pin_net.get((inst, "SCD"))), []).append(inst)
    first_stage = settings["synchronizer_first_stage"]
    chains = []
    mixed = []
    stuck = []
    ends = []
    for index in range(9):
        members = []
        at = "port:scan_in[%d]" % index
        while following.get(at):
            if len(following[at]) != 1:
                stuck.append("%s feeds %d scan inputs" % (at, len(following[at])))
                break
            at = following[at][0]
            members.append(at)
            if len(members) > len(flops):
                break
        out_net = placed.pins.get("scan_out[%d]" % index, {}).get("net")
        if not members or source(out_net) != members[-1]:
            stuck.append("chain %d ends away from scan_out[%d]" % (index, index))
        clocks = {clock_of(placed, lef, placed.pin_net.get((inst, "CLK"))) for inst in members}
        if len(clocks) != 1:
            mixed.append("chain %d: %s" % (index, sorted(str(clock) for clock in clocks)))
        if members and fnmatch.fnmatch(members[-1], first_stage):
            ends.append("chain %d ends on %s" % (index, members[-1]))
        chains.append((members, clocks))
    lengths = [len(members) for members, _ in chains]
    report.check("chain count", len(chains) == 9 and not stuck, "lengths %s %s" % (lengths, "; ".join(stuck[:3])))
    covered = set(inst for members, _ in chains for inst in members)
    report.check("chain coverage", covered == flops, "%d of %d scan flops in the chains" % (len(covered), len(flops)))
    clk_lengths = lengths[:8]
    balance = float(settings["scan_balance"])
    report.check("chain balance", min(clk_lengths) > 0 and max(clk_lengths) <= min(clk_lengths) * (1 + balance),
                 "clk chains %d to %d" % (min(clk_lengths), max(clk_lengths)))
    report.check("chain clocks", not mixed and all(chains[index][1] == {"clk"} for index in range(8)) and chains[8][1] == {"ring_clk"},
                 "chains 0-7 on clk, chain 8 on ring_clk %s" % "; ".join(mixed[:3]))
    report.check("chain ends", not ends, "no chain ends on a synchronizer's first stage %s" % "; ".join(ends))


def check_layers(report, placed, settings):
    layers = settings["signal_layers"]
    report.check("signal layers setting", layers.split("-")[-1] == "Metal5", "signal routing %s" % layers)
    report.check("supply layer setting", settings["strap_layer"] == "TopMetal1", "straps on %s" % settings["strap_layer"])
    report.check("supply layers", "TopMetal2" not in placed.special_layers and "TopMetal1" in placed.special_layers,
                 "grid on %s" % ", ".join(sorted(placed.special_layers)))
    report.check("signal wires", not (placed.net_layers & {"TopMetal1", "TopMetal2"}),
                 "wires on %s" % (", ".join(sorted(placed.net_layers)) or "none yet"))
    pin_layers = {pin["layer"] for pin in placed.pins.values() if pin["use"] not in ("POWER", "GROUND")}
    report.check("pin layers", pin_layers <= {"Metal2", "Metal3"}, "pins on %s" % ", ".join(sorted(str(layer) for layer in pin_layers)))


def check_reference(report, lef, placed, reference):
    """Every macro of the reference layout stands in the same place and orientation."""
    moved = []
    for name, entry in reference.components.items():
        if entry["master"] not in lef.block:
            continue
        other = placed.components.get(name)
        if other is None or [other.get(key) for key in ("x", "y", "orient")] != [entry.get(key) for key in ("x", "y", "orient")]:
            moved.append(name)
    count = sum(1 for entry in reference.components.values() if entry["master"] in lef.block)
    report.check("macro placement", count > 0 and not moved,
                 "%d macros, all as in the reference" % count if not moved else "moved or missing: %s" % ", ".join(moved))


def read_point(words, at, last):
    end = words.index(")", at)
    values = words[at + 1:end]
    if len(values) not in (2, 3) or (last is None and "*" in values):
        raise ValueError("point %s" % " ".join(words[at:end + 1]))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else ""
    return (x, y, extension), end + 1


def read_path(words, at, net, vias, shapes):
    layer = words[at]
    width = int(words[at + 1])
    at += 2
    options = []
    while words[at:at + 1] == ["+"] and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
        options.append(words[at + 1] + " " + words[at + 2])
        at += 3
    options = " ".join(options)
    last = None
    mask = ""
    while at < len(words) and words[at] not in ("+", "NEW"):
        if words[at] == "(":
            point, at = read_point(words, at, last)
            if last is not None:
                shapes.append((net, "wire", layer, width, options + mask, tuple(sorted((last, point)))))
            last = point
            mask = ""
        elif words[at] == "MASK":
            mask = " MASK " + words[at + 1]
            at += 2
        elif last is not None and words[at] in vias:
            name = words[at]
            at += 1
            placement = ""
            if at < len(words) and words[at] in VIA_ORIENTS:
                placement = words[at]
                at += 1
            if words[at:at + 1] == ["DO"]:
                placement += " " + " ".join(words[at:at + 7])
                at += 7
            shapes.append((net, "via", layer, width, options + mask, name, placement, last))
            mask = ""
            layers = vias[name]
            if layer not in (layers[0], layers[-1]):
                raise ValueError("via %s on %s" % (name, layer))
            layer = layers[-1] if layer == layers[0] else layers[0]
        else:
            raise ValueError("'%s'" % " ".join(words[at:at + 4]))
    if last is None:
        raise ValueError("path on %s with no point" % layer)
    return at


def read_figure(words, at, net, vias, shapes):
    """A RECT, POLYGON or VIA that a special net carries outside its paths."""
    kind = words[at]
    name = words[at + 1]
    at += 2
    mask = ""
    if words[at:at + 2] == ["+", "MASK"]:
        mask = "MASK " + words[at + 2]
        at += 3
    placement = ""
    if kind == "VIA" and words[at] in VIA_ORIENTS:
        placement = words[at]
        at += 1
    points = []
    while at < len(words) and words[at] == "(":
        point, at = read_point(words, at, points[-1] if points else None)
        points.append(point)
    if not points or (kind == "VIA" and name not in vias):
        raise ValueError("%s %s" % (kind, name))
    if kind == "VIA":
        shapes.extend((net, "via", "", 0, mask, name, placement, point) for point in points)
    else:
        shapes.append((net, kind.lower(), name, 0, mask, tuple(points)))
    return at


def grid_shapes(placed, nets):
    shapes = {}
    unread = []
    for statement in placed.special:
        words = statement.split()
        net = clean(words[1])
        if net not in nets:
            continue
        shapes.setdefault(net, [])
        at = 2
        try:
            while words[at:at + 1] == ["("]:
                at = words.index(")", at) + 1
            while at < len(words):
                if words[at] == "NEW":
                    at = read_path(words, at + 1, net, placed.vias, shapes[net])
                elif words[at] != "+" or at + 1 == len(words):
                    raise ValueError("'%s'" % " ".join(words[at:at + 4]))
                elif words[at + 1] in ("ROUTED", "FIXED", "COVER"):
                    at = read_path(words, at + 2, net, placed.vias, shapes[net])
                elif words[at + 1] == "SHIELD":
                    at = read_path(words, at + 3, net, placed.vias, shapes[net])
                elif words[at + 1] in ("RECT", "POLYGON", "VIA"):
                    at = read_figure(words, at + 1, net, placed.vias, shapes[net])
                elif words[at + 1] in NET_OPTIONS:
                    at += 2 + NET_OPTIONS[words[at + 1]]
                elif words[at + 1] == "PROPERTY":
                    at += 2
                    while at < len(words) and words[at] != "+":
                        at += 1
                else:
                    raise ValueError("'%s'" % " ".join(words[at:at + 4]))
        except ValueError as error:
            unread.append("%s: cannot read %s" % (net, error))
        except IndexError:
            unread.append("%s: a statement ends early" % net)
    return shapes, unread


def shape_text(shape):
    if shape[1] == "via":
        return "%s %s at (%d, %d)" % (shape[0], shape[5], shape[7][0], shape[7][1])
    points = " ".join("(%d, %d)" % point[:2] for point in shape[-1])
    return "%s %s %s %s %s" % (shape[0], shape[2], shape[3], shape[4], points)


def check_grid(report, placed, reference):
    """The supply grid below TopVia1 is shape for shape that of the reference layout."""
    nets = ("VDD", "VSS")
    groups = {}
    problems = []
    for layout, name in ((reference, "reference"), (placed, "placed layout")):
        shapes, unread = grid_shapes(layout, nets)
        problems += ["%s in the %s" % (line, name) for line in unread]
        problems += ["no special net %s in the %s" % (net, name) for net in nets if net not in shapes]
        split = {"followpins": [], "vias": [], "wires": []}
        for shape in (shape for net in nets for shape in shapes.get(net, [])):
            if shape[1] == "via":
                cut = layout.vias[shape[5]]
                if "TopVia1" not in cut:
                    split["vias"].append((cut[1] if len(cut) == 3 else shape[5], shape))
            elif shape[2] != "TopMetal1":
                kind = re.search(r"SHAPE (\S+)", shape[4])
                group = "followpins" if kind and kind.group(1) == "FOLLOWPIN" else "wires"
                split[group].append((shape[2] + (" " + kind.group(1) if kind else ""), shape))
        groups[name] = split
    report.check("grid nets", not problems, "; ".join(problems[:5]) or "VDD and VSS read in both layouts")

    for group in ("followpins", "vias", "wires"):
        wanted = collections.Counter(shape for _, shape in groups["reference"][group])
        found = collections.Counter(shape for _, shape in groups["placed layout"][group])
        counts = collections.Counter(label for label, _ in groups["reference"][group])
        removed = wanted - found
        added = found - wanted
        empty = group != "wires" and not wanted
        detail = "%d as in the reference (%s)" % (sum(wanted.values()), ", ".join(
            "%s %d" % item for item in sorted(counts.items())) or "none")
        if removed or added:
            detail = "%d removed, %d added of %d: %s" % (
                sum(removed.values()), sum(added.values()), sum(wanted.values()),
                "; ".join(["removed " + shape_text(shape) for shape in list(removed)[:3]]
                          + ["added " + shape_text(shape) for shape in list(added)[:3]]))
        elif empty:
            detail = "none in the reference"
        report.check("grid " + group, not (removed or added or empty), detail)


def check_straps(report, placed, reference):
    """The TopMetal1 strap wires are shape for shape those of the reference layout, and none of its TopVia1 vias is
    gone. Vias may be added where the grid below was mended."""
    nets = ("VDD", "VSS")
    found = {}
    problems = []
    for layout, name in ((reference, "reference"), (placed, "placed layout")):
        shapes, unread = grid_shapes(layout, nets)
        problems += ["%s in the %s" % (line, name) for line in unread]
        problems += ["no special net %s in the %s" % (net, name) for net in nets if net not in shapes]
        wires = collections.Counter()
        vias = collections.Counter()
        for shape in (shape for net in nets for shape in shapes.get(net, [])):
            if shape[1] == "via":
                if "TopVia1" in layout.vias[shape[5]]:
                    vias[shape] += 1
            elif shape[2] == "TopMetal1":
                wires[shape] += 1
        found[name] = (wires, vias)
    report.check("strap nets", not problems, "; ".join(problems[:5]) or "VDD and VSS read in both layouts")
    wanted, kept = found["reference"][0], found["placed layout"][0]
    removed = wanted - kept
    added = kept - wanted
    detail = "%d TopMetal1 wires as in the reference" % sum(wanted.values())
    if removed or added:
        detail = "%d removed, %d added of %d: %s" % (
            sum(removed.values()), sum(added.values()), sum(wanted.values()),
            "; ".join(["removed " + shape_text(shape) for shape in list(removed)[:3]]
                      + ["added " + shape_text(shape) for shape in list(added)[:3]]))
    report.check("strap wires", bool(wanted) and not (removed or added), detail)
    wanted, kept = found["reference"][1], found["placed layout"][1]
    gone = wanted - kept
    report.check("strap vias", bool(wanted) and not gone,
                 "%d of the reference's %d TopVia1 vias kept, %d added" % (
                     sum((wanted & kept).values()), sum(wanted.values()), sum((kept - wanted).values()))
                 + ("; gone: " + "; ".join(shape_text(shape) for shape in list(gone)[:3]) if gone else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF at the floorplan, scan flops in")
    parser.add_argument("--placed", required=True, help="DEF after placement with the chains stitched")
    parser.add_argument("--base-settings", default="flow/settings.tcl")
    parser.add_argument("--settings", action="append", default=[],
                        help="a derivative's settings, read over the base settings in the order given")
    parser.add_argument("--pins", default="flow/trace_decoder.pins")
    parser.add_argument("--reference", help="a layout whose macro placement and supply grid the placed one must keep")
    parser.add_argument("--reference-straps",
                        help="a layout whose macro placement and TopMetal1 straps the placed one must keep")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    settings = {}
    for path in [arguments.base_settings] + arguments.settings:
        settings.update(read_settings(path))
    lef = Lef([os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, settings["sram_master"] + ".lef")])
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    groups = read_pin_groups(arguments.pins)

    report = Report()
    core = check_utilization(report, lef, floorplan, settings)
    field_bottom = check_macros(report, lef, placed, settings, core)
    check_pins(report, placed, groups, field_bottom)
    check_chains(report, lef, placed, settings)
    check_layers(report, placed, settings)
    if arguments.reference:
        reference = Def(arguments.reference)
        check_reference(report, lef, placed, reference)
        check_grid(report, placed, reference)
    if arguments.reference_straps:
        reference = Def(arguments.reference_straps)
        check_reference(report, lef, placed, reference)
        check_straps(report, placed, reference)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
