#!/usr/bin/env python3

import argparse
import fnmatch
import math
import sys
from pathlib import Path

# CORNERS
SUPPLY_V = {"fast": 1.32, "slow": 1.08}

# Liberty slews of the kit run from 20% to 80% of the swing.
SLEW_SPAN = 0.6

# The range is shown when the driver's edges are this much faster than the slowest load's.
FAST_DRIVER = 1.5

# DC LIMITS
# SG13G2 Process Specification, section 2.15: a fixed current for narrow lines, a current per um above.
# Per layer: narrowest width, top of the narrow band (um), narrow current (mA), mA per um above.
DC_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.20, 0.30, 0.60, 2.0),
    "Metal3": (0.20, 0.30, 0.60, 2.0),
    "Metal4": (0.20, 0.30, 0.60, 2.0),
    "Metal5": (0.20, 0.30, 0.60, 2.0),
    "TopMetal1": (None, None, None, 15.0),
}


class DumpError(Exception):
    pass


def dc_limit(layer, width_um):
    """DC limit in mA of a wire of the given layer and width."""
    if layer not in DC_LIMITS:
        raise DumpError(f"layer {layer} has no DC limit")
    narrowest, narrow_top, narrow_ma, per_um = DC_LIMITS[layer]
    if narrowest is not None and width_um < narrowest - 1e-6:
        raise DumpError(f"{layer} wire of {width_um:.4f} um is narrower than the layer's narrowest width")
    if narrow_top is not None and width_um <= narrow_top + 1e-6:
        return narrow_ma
    return per_um * width_um


def rms_ma(cap_pf, volts, period_ns, rise_ns, fall_ns):
    """RMS current in mA of one triangular charge and one discharge pulse a period, each of the full edge time."""
    return cap_pf * volts * math.sqrt(4.0 / (3.0 * period_ns) * (1.0 / rise_ns + 1.0 / fall_ns))


# DUMP
def read_dump(path):
    if not Path(path).is_file():
        raise DumpError(f"dump {path} is missing")
    text = Path(path).read_text()
    if not text.strip():
        raise DumpError(f"dump {path} is empty")
    parasitics = {}
    periods = {}
    nets = {}
    wires = {}
    records = 0
    ended = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        try:
            if ended is not None:
                raise ValueError("line after END")
            kind = fields[0]
            if kind == "PARASITICS" and len(fields) == 3:
                parasitics[fields[1]] = fields[2]
            elif kind == "CLOCK" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif kind == "NET" and len(fields) == 12:
                name, clocks, driver, cell, corner = fields[1:6]
                values = [float(value) for value in fields[6:12]]
                if corner not in SUPPLY_V or min(values) < 0 or min(values[2:]) <= 0:
                    raise ValueError("corner or values out of range")
                net = nets.setdefault(name, {"clocks": clocks.split(","), "driver": driver, "cell": cell,
                                             "corners": {}})
                net["corners"][corner] = dict(zip(("cap", "wire", "rise", "fall", "load_rise", "load_fall"), values))
                records += 1
            elif kind == "WIRE" and len(fields) == 4:
                wires.setdefault(fields[1], {})[fields[2]] = float(fields[3])
                records += 1
            elif kind == "END" and len(fields) == 3:
                ended = (int(fields[1]), int(fields[2]))
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError):
            raise DumpError(f"{path}:{number}: cannot read '{line}'")
    if ended is None:
        raise DumpError(f"dump {path} has no END line, so it is cut short")
    if ended != (len(nets), records):
        raise DumpError(f"dump {path} holds {len(nets)} nets and {records} records, its END line says "
                        f"{ended[0]} and {ended[1]}")
    for corner in SUPPLY_V:
        if corner not in parasitics:
            raise DumpError(f"dump {path} names no parasitics for the {corner} corner")
    for name, net in nets.items():
        missing = [corner for corner in SUPPLY_V if corner not in net["corners"]]
        if missing:
            raise DumpError(f"net {name} has no figures for the {' and '.join(missing)} corner")
        if name not in wires:
            raise DumpError(f"net {name} has no wires")
        net["wires"] = wires[name]
    return parasitics, periods, nets


# FIGURES
def narrowest_wire(wires):
    """The layers whose narrowest wire has the lowest DC limit, that width and that limit."""
    limits = {layer: dc_limit(layer, width) for layer, width in wires.items()}
    lowest = min(limits.values())
    layers = [layer for layer in DC_LIMITS if layer in limits and limits[layer] <= lowest + 1e-9]
    widths = {wires[layer] for layer in layers}
    return layers, min(widths), lowest


def figures(name, net, corner, periods):
    period = min(periods[clock] for clock in net["clocks"])
    values = net["corners"][corner]
    volts = SUPPLY_V[corner]
    rise = values["rise"] / SLEW_SPAN
    fall = values["fall"] / SLEW_SPAN
    load_rise = max(values["load_rise"], values["rise"]) / SLEW_SPAN
    load_fall = max(values["load_fall"], values["fall"]) / SLEW_SPAN
    upper = rms_ma(values["cap"], volts, period, rise, fall)
    lower = rms_ma(values["cap"], volts, period, load_rise, load_fall)
    ranged = (1.0 / rise + 1.0 / fall) >= FAST_DRIVER * (1.0 / load_rise + 1.0 / load_fall)
    try:
        layers, width, limit = narrowest_wire(net["wires"])
    except DumpError as error:
        raise DumpError(f"net {name}: {error}")
    return {
        "name": name, "driver": net["driver"], "cell": net["cell"], "period": period, "cap": values["cap"],
        "rise": rise, "fall": fall, "load_rise": load_rise, "load_fall": load_fall,
        "dc": values["cap"] * volts / period, "upper": upper, "lower": lower if ranged else None,
        "layers": layers, "width": width, "limit": limit,
    }


def span(upper, lower, digits):
    if lower is None:
        return f"{upper:.{digits}f}"
    return f"{lower:.{digits}f}-{upper:.{digits}f}"


def table(rows):
    header = ["rank", "net", "driver", "cell", "T ns", "C pF", "edge r/f ns", "loads r/f ns", "I_dc mA", "I_rms mA",
              "narrowest wire", "DC limit mA", "share"]
    lines = [header]
    for row in rows:
        lines.append([
            str(row["rank"]), row["name"], row["driver"], row["cell"], f"{row['period']:.4f}", f"{row['cap']:.4f}",
            f"{row['rise']:.3f}/{row['fall']:.3f}", f"{row['load_rise']:.3f}/{row['load_fall']:.3f}",
            f"{row['dc']:.4f}", span(row["upper"], row["lower"], 4),
            f"{'/'.join(row['layers'])} {row['width']:.2f} um", f"{row['limit']:.2f}",
            span(100.0 * row["upper"] / row["limit"], None if row["lower"] is None else
                 100.0 * row["lower"] / row["limit"], 1) + "%",
        ])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser(description="RMS current of the clock nets on their narrowest wires.")
    parser.add_argument("--dump", required=True, help="the clock nets, written by clock_rms.tcl")
    parser.add_argument("--name", required=True, help="configuration name for the table")
    parser.add_argument("--worst", type=int, default=3, help="nets shown for each corner")
    parser.add_argument("--also", action="append", default=[], metavar="PATTERN",
                        help="nets shown with their rank wherever they stand, such as clknet_0_clk")
    args = parser.parse_args()

    try:
        parasitics, periods, nets = read_dump(args.dump)
        for name, net in nets.items():
            unknown = [clock for clock in net["clocks"] if clock not in periods]
            if unknown:
                raise DumpError(f"net {name} carries {', '.join(unknown)}, which the dump gives no period")
        out = [f"Clock net RMS current, {args.name}: {len(nets)} clock nets; "
               + ", ".join(f"{clock} {period:.4f} ns" for clock, period in sorted(periods.items()))]
        out.append(f"Edges are the full swing, Liberty slew / {SLEW_SPAN}. I_rms counts a triangular charge and a "
                   "discharge pulse each period over the driver's edges, an upper figure, and ranks the nets by it. "
                   f"Where the driver's edges are {FAST_DRIVER} times faster than the slowest load's, I_rms and the "
                   "share run down to the figure on the load's edges. I_dc is C*V/T. The kit gives only DC limits, so "
                   "the share is a figure, not a check.")
        for corner in ("fast", "slow"):
            rows = sorted((figures(name, net, corner, periods) for name, net in nets.items()),
                          key=lambda row: row["upper"], reverse=True)
            for rank, row in enumerate(rows, 1):
                row["rank"] = rank
            named = [row for row in rows[args.worst:]
                     if any(fnmatch.fnmatchcase(row["name"], pattern) for pattern in args.also)]
            out.append("")
            out.append(f"{corner} corner, {SUPPLY_V[corner]:.2f} V, parasitics {parasitics[corner]}")
            out.extend(table(rows[:args.worst] + named))
    except DumpError as error:
        print(f"FAIL clock RMS {args.name}: {error}")
        return 1
    except OSError as error:
        print(f"FAIL clock RMS {args.name}: cannot read an input: {error}")
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
