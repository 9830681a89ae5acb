#!/usr/bin/env python3

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# LIMITS
# SG13G2 Process Specification, section 2.15 (Maximum Current Densities), for 0.01% failures in 11 years at 105 C.
# Metals have a fixed current for narrow lines and a current per um of width above; vias are per via.
METAL_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.20, 0.30, 0.60, 2.0),
    "Metal3": (0.20, 0.30, 0.60, 2.0),
    "Metal4": (0.20, 0.30, 0.60, 2.0),
    "Metal5": (0.20, 0.30, 0.60, 2.0),
    "TopMetal1": (None, None, None, 15.0),
}
VIA_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4}
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
        ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1"}
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 5000
BANK_PINS = {"VDD": ("VDD!", "VDDARRAY!"), "VSS": ("VSS!",)}


class CheckError(Exception):
    pass


def metal_limit(layer, width_um):
    """Limit in mA of a wire of the given width."""
    if layer not in METAL_LIMITS:
        raise CheckError(f"layer {layer} has no limit")
    narrowest, narrow_top, narrow_ma, per_um = METAL_LIMITS[layer]
    if narrowest is not None and width_um < narrowest - 1e-9:
        raise CheckError(f"{layer} wire of {width_um:.3f} um is below the narrowest width that has a limit")
    if narrow_top is not None and width_um <= narrow_top + 1e-9:
        return narrow_ma
    return per_um * width_um


class Shape:
    __slots__ = ("kind", "net", "layer", "box", "name", "cuts", "cut_layer", "extra")

    def __init__(self, kind, net, layer, box, name="", cuts=0, cut_layer="", extra=""):
        self.kind = kind
        self.net = net
        self.layer = layer
        self.box = box
        self.name = name
        self.cuts = cuts
        self.cut_layer = cut_layer
        self.extra = extra

    def width(self, units):
        return min(self.box[2] - self.box[0], self.box[3] - self.box[1]) / units

    def contains(self, x, y):
        return self.box[0] <= x <= self.box[2] and self.box[1] <= y <= self.box[3]

    def where(self, units):
        return "({:.2f}, {:.2f})".format((self.box[0] + self.box[2]) / 2 / units, (self.box[1] + self.box[3]) / 2 / units)


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, shape):
        x0, y0, x1, y1 = shape.box
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets[(key, bx, by)].append(shape)

    def find(self, key, x, y):
        return [s for s in self.buckets.get((key, x // BUCKET, y // BUCKET), ()) if s.contains(x, y)]


# DATABASE DUMP
def read_dump(path):
    text = Path(path).read_text() if Path(path).is_file() else None
    if not text:
        raise CheckError(f"database dump {path} is missing or empty")
    units = None
    shapes = []
    count = 0
    ended = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("[") or fields[0] in ("generated-by:", "read"):
            continue
        kind = fields[0]
        try:
            if kind == "UNITS":
                units = int(fields[1])
                continue
            if kind == "END":
                ended = int(fields[1])
                continue
            if kind in ("WIRE", "BPIN"):
                box = tuple(int(v) for v in fields[3:7])
                shapes.append(Shape(kind, fields[1], fields[2], box, extra=fields[7] if len(fields) > 7 else ""))
            elif kind == "VIA":
                net, cut_layer, cuts, lower, upper = fields[1], fields[2], int(fields[3]), fields[4], fields[5]
                box = tuple(int(v) for v in fields[8:12])
                shapes.append(Shape("VIA", net, (lower, upper), box, name=fields[12], cuts=cuts, cut_layer=cut_layer))
            elif kind == "PIN":
                net, cell_kind, layer = fields[1], fields[2], fields[3]
                box = tuple(int(v) for v in fields[4:8])
                shapes.append(Shape(cell_kind, net, layer, box, name=fields[8], extra=fields[9]))
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        count += 1
    if units is None or ended is None:
        raise CheckError(f"database dump {path} has no UNITS or END line, so it is cut short")
    if ended != count:
        raise CheckError(f"database dump {path} holds {count} records but its END line says {ended}")
    return units, shapes


# CURRENT FILES
def read_currents(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"current file {path} is missing or empty")
    text = path.read_text()
    if not text.endswith("\n"):
        raise CheckError(f"current file {path} does not end with a line end, so it is cut short")
    rows = []
    reader = csv.reader(text.splitlines())
    for number, fields in enumerate(reader, 1):
        if number == 1:
            if fields != HEADER:
                raise CheckError(f"{path}: header is {fields}, expected {HEADER}")
            continue
        try:
            if len(fields) != 7:
                raise ValueError
            current = float(fields[6])
            if not math.isfinite(current):
                raise ValueError
            rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]), float(fields[5]),
                         current, number))
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{','.join(fields)}'")
    if not rows:
        raise CheckError(f"current file {path} holds no rows")
    return rows


def read_solver_log(path):
    text = Path(path).read_text() if Path(path).is_file() else ""
    power = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    volts = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    if not power or not volts or "SCRIPT FINISHED" not in text:
        raise CheckError(f"IR log {path} is missing, unfinished or has no total power and supply voltage")
    return float(power.group(1)), float(volts.group(1))


# FACTOR
def judged_factor(report_path, planning, volts):
    report = json.loads(Path(report_path).read_text())
    figures = report.get("figures", {})
    try:
        total, banks, clock = (figures[k] for k in ("power_mw", "macro_power_mw", "clock_power_mw"))
    except KeyError as missing:
        raise CheckError(f"{report_path} has no figure {missing}")
    window = {"banks": banks / volts, "clock network": clock / volts, "rest": (total - banks - clock) / volts}
    ratios = {part: planning[part] / window[part] for part in window}
    return total, window, ratios


def check_net(net, rows, shapes, units, factor, index, out, problems, bank_planning_ma):
    def fail(message):
        problems.append(f"{net}: {message}")

    worst_wire = {}
    worst_via = {}
    kinds = defaultdict(int)
    via_rows = defaultdict(float)
    matched_vias = set()
    for layer0, x0, y0, layer1, x1, y1, current, number in rows:
        p0 = (round(x0 * units), round(y0 * units))
        p1 = (round(x1 * units), round(y1 * units))
        amps = abs(current) * 1000.0 * factor
        if layer0 == layer1:
            if layer0 not in METAL_LIMITS:
                fail(f"row {number}: layer {layer0} has no limit")
                continue
            at0 = index.find(("metal", layer0), *p0)
            at1 = index.find(("metal", layer0), *p1)
            both = [s for s in at0 if s in at1 and s.kind in ("WIRE", "BPIN")]
            stripe = [s for s in at0 if s in at1 and s.kind == "MACRO"]
            if both:
                shape = min(both, key=lambda s: s.width(units))
                kind = "grid wire"
            elif stripe:
                shape = min(stripe, key=lambda s: s.width(units))
                kind = "bank stripe"
            elif at0 and at1:
                # A pin row joins a rail to a standard cell's own pin shape, held to the narrower of its two ends.
                ends = [max(at, key=lambda s: s.width(units)) for at in (at0, at1)]
                shape = min(ends, key=lambda s: s.width(units))
                kind = "cell pin"
            else:
                fail(f"row {number}: {layer0} ({x0}, {y0}) to ({x1}, {y1}) lies on no shape of the database")
                continue
            try:
                limit = metal_limit(layer0, shape.width(units))
            except CheckError as error:
                fail(f"row {number}: {error}")
                continue
            kinds[kind] += 1
            key = (layer0, kind)
            share = amps / limit
            if key not in worst_wire or share > worst_wire[key][0]:
                worst_wire[key] = (share, amps, limit, shape, (x0, y0, x1, y1))
            if share > 1.0:
                fail(f"row {number}: {kind} on {layer0} {shape.width(units):.3f} um wide at ({x0}, {y0}) carries "
                     f"{amps:.4f} mA judged, over its {limit:.4f} mA")
            continue
        pair = tuple(sorted((layer0, layer1), key=lambda l: STACK.index(l) if l in STACK else -1))
        cut = CUTS.get(pair)
        if cut is None:
            fail(f"row {number}: {layer0} to {layer1} is no via of the grid's stack, and no limit holds it")
            continue
        upper = p1 if pair[1] == layer1 else p0
        lower = p0 if upper is p1 else p1
        # The solver's node on the upper layer can sit off the array (on a strap, at its own pitch), so an array
        # holding both nodes comes first, then one holding either.
        at_upper = index.find(("via", cut), *upper)
        at_lower = index.find(("via", cut), *lower)
        arrays = [s for s in at_upper if s in at_lower] or at_lower or at_upper
        if not arrays:
            fail(f"row {number}: no {cut} array of the database at ({x0}, {y0}) to ({x1}, {y1})")
            continue
        array = min(arrays, key=lambda s: s.cuts)
        matched_vias.add(id(array))
        via_rows[id(array)] += abs(current)
        kinds["via array"] += 1
        limit = array.cuts * VIA_LIMITS[cut]
        share = amps / limit
        if cut not in worst_via or share > worst_via[cut][0]:
            worst_via[cut] = (share, amps, limit, array)
        if share > 1.0:
            fail(f"row {number}: {cut} array of {array.cuts} cuts at {array.where(units)} carries {amps:.4f} mA "
                 f"judged, over its {limit:.3f} mA")

    vias = [s for s in shapes if s.kind == "VIA" and s.net == net]
    unmatched = [s for s in vias if id(s) not in matched_vias]
    if unmatched:
        fail(f"{len(unmatched)} via arrays of the database have no row in the current file, "
             f"first {unmatched[0].cut_layer} at {unmatched[0].where(units)}")

    out.append(f"{net}: {len(rows)} rows: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    for (layer, kind), (share, amps, limit, shape, place) in sorted(worst_wire.items(), key=lambda i: STACK.index(i[0][0])):
        out.append(f"  worst {kind:10s} {layer:9s} {shape.width(units):6.3f} um at ({place[0]:.2f}, {place[1]:.2f})"
                   f"  {amps:9.5f} mA of {limit:8.4f} mA  {100 * share:6.2f}%")
    for cut, (share, amps, limit, array) in sorted(worst_via.items(), key=lambda i: list(VIA_LIMITS).index(i[0])):
        out.append(f"  worst via array {cut:7s} {array.cuts:3d} cuts at {array.where(units):20s}"
                   f"  {amps:9.5f} mA of {limit:8.3f} mA  {100 * share:6.2f}%")

    # STRAPS
    # The straps are the solver's sources, so their segments carry nothing in the file. Each strap is held to all
    # the current of the TopVia1 arrays under it, as if it entered at one end.
    straps = [s for s in shapes if s.kind == "WIRE" and s.net == net and s.layer == "TopMetal1"]
    worst = None
    for strap in straps:
        under = sum(via_rows[id(s)] for s in vias if s.cut_layer == "TopVia1" and strap.contains(
            (s.box[0] + s.box[2]) // 2, (s.box[1] + s.box[3]) // 2))
        amps = under * 1000.0 * factor
        limit = metal_limit("TopMetal1", strap.width(units))
        share = amps / limit
        if worst is None or share > worst[0]:
            worst = (share, amps, limit, strap)
        if share > 1.0:
            fail(f"strap at {strap.where(units)} carries {amps:.3f} mA judged from one end, over its {limit:.1f} mA")
    if not straps:
        fail("no TopMetal1 strap in the database")
    else:
        share, amps, limit, strap = worst
        out.append(f"  strap bound, {len(straps)} straps, worst x {strap.where(units)} {strap.width(units):.2f} um"
                   f"  {amps:9.4f} mA of {limit:8.2f} mA  {100 * share:6.2f}%")

    # BANK PINS AND THIN STRIPES
    # The solver lumps a bank's current at its pins, so a stripe's stacks are judged from the macro side as an
    # estimate: the stripe's share of its pin by length, and the pin's share of the bank by the solver's split.
    stacks = [s for s in vias if s.cut_layer == "Via4" and s.layer == ("Metal4", "Metal5")]
    top_cuts = {}
    for s in vias:
        if s.cut_layer == "TopVia1":
            top_cuts[((s.box[0] + s.box[2]) // 2, (s.box[1] + s.box[3]) // 2)] = s
    stripes = defaultdict(list)
    for s in shapes:
        if s.kind == "MACRO" and s.net == net and s.layer == "Metal4":
            stripes[(s.name, s.extra)].append(s)
    banks = sorted({bank for bank, _ in stripes})
    pin_solver = {}
    pin_stacks = {}
    for (bank, pin), pin_stripes in stripes.items():
        joined = []
        for stripe in pin_stripes:
            on = [s for s in stacks if s.box[0] < stripe.box[2] and s.box[2] > stripe.box[0]
                  and s.box[1] < stripe.box[3] and s.box[3] > stripe.box[1]]
            joined.append(on)
        pin_stacks[(bank, pin)] = joined
        pin_solver[(bank, pin)] = sum(via_rows[id(s)] for on in joined for s in on) * 1000.0
    if banks:
        out.append("  bank pins, solver's current x factor (mA): " + "; ".join(
            f"{bank} " + ", ".join(f"{pin} {pin_solver[(bank, pin)] * factor:.3f}"
                                   for pin in BANK_PINS[net] if (bank, pin) in pin_solver) for bank in banks))
    thin = []
    for (bank, pin), joined in sorted(pin_stacks.items()):
        solver_bank = sum(pin_solver.get((bank, p), 0.0) for p in BANK_PINS[net])
        pin_share = pin_solver[(bank, pin)] / solver_bank if solver_bank > 0 else 0.0
        pin_stripes = stripes[(bank, pin)]
        length = sum(max(s.box[2] - s.box[0], s.box[3] - s.box[1]) for s in pin_stripes)
        least = min(len(on) for on in joined)
        for stripe, on in zip(pin_stripes, joined):
            if not on:
                fail(f"{bank} {pin} stripe at {stripe.where(units)} has no stack to the grid")
                continue
            stripe_ma = bank_planning_ma * pin_share * max(stripe.box[2] - stripe.box[0], stripe.box[3] - stripe.box[1]) / length
            per_stack = stripe_ma / len(on)
            for stack in on:
                centre = ((stack.box[0] + stack.box[2]) // 2, (stack.box[1] + stack.box[3]) // 2)
                top = top_cuts.get(centre)
                if top is None:
                    fail(f"{bank} {pin} stack at {stack.where(units)} has no TopVia1 array above its Via4")
                    continue
                share = max(per_stack / (stack.cuts * VIA_LIMITS["Via4"]), per_stack / (top.cuts * VIA_LIMITS["TopVia1"]))
                if share > 1.0:
                    fail(f"{bank} {pin} stripe at {stripe.where(units)}: {per_stack:.3f} mA estimated on a stack of "
                         f"{stack.cuts} Via4 and {top.cuts} TopVia1 cuts, over the limit")
                if len(on) == least:
                    thin.append((share, bank, pin, stripe, len(on), per_stack, stack.cuts, top.cuts))
    thin_kept = {}
    for item in thin:
        key = (item[1], item[2], item[4])
        if key not in thin_kept or item[0] > thin_kept[key][0]:
            thin_kept[key] = item
    for share, bank, pin, stripe, count, per_stack, via4, top in sorted(thin_kept.values(), key=lambda i: (i[1], i[2])):
        stripes_with = sum(1 for on in pin_stacks[(bank, pin)] if len(on) == count)
        out.append(f"  thinnest {bank} {pin}: {stripes_with} of {len(pin_stacks[(bank, pin)])} stripes on {count} "
                   f"stack(s), worst at "
                   f"{stripe.where(units)}: {per_stack:.4f} mA a stack, {1000 * per_stack / via4:.2f} uA a Via4 cut "
                   f"({via4}), {1000 * per_stack / top:.2f} uA a TopVia1 cut ({top}), {100 * share:.2f}% (estimate)")
    return via_rows


def main():
    parser = argparse.ArgumentParser(description="Holds a supply grid to the DC current-density limits.")
    parser.add_argument("--dump", required=True, help="the routed database's grid, written by grid_em.tcl")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json, for the window's parts")
    parser.add_argument("--planning", required=True,
                        help="planning current in mA of the banks, the clock network and the rest, comma separated")
    parser.add_argument("--name", default="", help="configuration name for the report")
    args = parser.parse_args()

    out = []
    problems = []
    try:
        parts = [float(v) for v in args.planning.split(",")]
        if len(parts) != 3 or min(parts) <= 0:
            raise CheckError(f"--planning needs three positive currents, got '{args.planning}'")
        planning = dict(zip(("banks", "clock network", "rest"), parts))
        units, shapes = read_dump(args.dump)
        index = Index()
        for shape in shapes:
            if shape.kind == "VIA":
                index.add(("via", shape.cut_layer), shape)
            else:
                index.add(("metal", shape.layer), shape)
        ir = Path(args.ir)
        power_w, volts = read_solver_log(ir / "VDD.log")
        total_mw, window, ratios = judged_factor(args.report, planning, volts)
        factor = max(ratios.values())
        out.append(f"{args.name}: window {total_mw:.2f} mW at {volts:.2f} V, {total_mw / volts:.2f} mA; parts (mA) "
                   + ", ".join(f"{part} {window[part]:.2f} planned {planning[part]:.2f} ratio {ratios[part]:.3f}"
                               for part in window))
        out.append(f"factor {factor:.3f}, judged current {factor * total_mw / volts:.1f} mA")
        for net in ("VDD", "VSS"):
            # The ground net's log gives 0 V as its supply, so both nets take the power net's.
            net_power, _ = read_solver_log(ir / f"{net}.log")
            net_volts = volts
            rows = read_currents(ir / f"{net}.current.csv")
            if abs(net_power * 1000.0 - total_mw) > 0.01 * total_mw:
                raise CheckError(f"{net}'s IR run drew {net_power * 1000:.2f} mW, the report {total_mw:.2f} mW")
            if not any(s.net == net for s in shapes):
                raise CheckError(f"the database dump holds no shape of {net}")
            banks = sorted({s.name for s in shapes if s.kind == "MACRO" and s.net == net})
            bank_ma = planning["banks"] / len(banks) if banks else 0.0
            via_rows = check_net(net, rows, shapes, units, factor, index, out, problems, bank_ma)
            # Every current enters through a TopVia1 array, so their sum is the net's current.
            entering = sum(c for s in shapes if s.kind == "VIA" and s.net == net and s.cut_layer == "TopVia1"
                           for c in [via_rows.get(id(s), 0.0)]) * 1000.0
            if abs(entering - net_power * 1000.0 / net_volts) > 0.02 * net_power * 1000.0 / net_volts:
                problems.append(f"{net}: the TopVia1 arrays carry {entering:.2f} mA, the run drew "
                                f"{net_power * 1000.0 / net_volts:.2f} mA")
            out.append(f"  TopVia1 arrays carry {entering:.2f} mA of the run's {net_power * 1000.0 / net_volts:.2f} mA")
    except CheckError as error:
        problems.append(str(error))
    except OSError as error:
        problems.append(f"cannot read an input: {error}")

    print("\n".join(out))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL supply electromigration {args.name}: {len(problems)} problems")
        return 1
    print(f"PASS supply electromigration {args.name}: every wire and via within the limits at the judged current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
