#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

STA_SCRIPT = """
read_liberty {liberty}
read_verilog {wrapper}
link_design view_check

# PORTS
set missing 0
foreach port [get_ports *] {{
  set pin [get_pins -quiet block/[get_full_name $port]]
  if {{$pin eq "" || [get_property $pin direction] ne [get_property $port direction]}} {{
    puts "MISSING [get_full_name $port]"
    incr missing
  }}
}}
foreach pin [get_lib_pins {design}/*] {{
  puts "MODEL [get_name $pin] [get_property $pin direction]"
}}

# CLOCK TO OUTPUT
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_load {load} [all_outputs]
foreach side {{max min}} {{
  foreach end [find_timing_paths -unconstrained -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -to [all_outputs]] {{
    set clock [get_name [get_property $end startpoint_clock]]
    puts "ARRIVAL $side $clock [get_full_name [[$end path] pin]] [sta::time_sta_ui [$end data_arrival_time]]"
  }}
}}
"""


def netlist_ports(netlist, design):
    if not Path(netlist).is_file():
        sys.exit(f"FAIL: no netlist {netlist}")
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL: no module {design} in {netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(2), re.M)
    if not ports:
        sys.exit(f"FAIL: module {design} in {netlist} declares no ports")
    return ports


def wrapper(ports, design):
    names = [name for _, _, name in ports]
    lines = [f"module view_check ({', '.join(names)});"]
    lines += [f"  {way} {width + ' ' if width else ''}{name};" for way, width, name in ports]
    lines.append(f"  {design} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_view(liberty, wrapper_path, design, load):
    script = STA_SCRIPT.format(liberty=liberty, wrapper=wrapper_path, design=design, load=load)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"sta did not run: {error}"
    finally:
        Path(handle.name).unlink()
    log = run.stdout + run.stderr
    errors = [line for line in log.splitlines() if re.match(r"(Error|Warning)\b", line)]
    if run.returncode or errors:
        return None, "\n".join(errors[:10]) or f"sta exited with {run.returncode}"
    return log, ""


def following(words, word, at, path):
    try:
        return words.index(word, at)
    except ValueError:
        raise ValueError(f"{path} ends before a '{word}'") from None


def lef_pins(path, design):
    text = re.sub(r"#.*", "", Path(path).read_text())
    words = text.split()
    starts = [at for at in range(len(words) - 1) if words[at] == "MACRO" and words[at + 1] == design]
    if not starts:
        raise ValueError(f"no MACRO {design} in {path}")
    pins = {}
    at = starts[0] + 2
    while words[at:at + 2] != ["END", design]:
        if words[at] in ("OBS", "DENSITY"):
            at = following(words, "END", at, path) + 1
            continue
        if words[at] != "PIN":
            at = following(words, ";", at, path) + 1
            continue
        name = words[at + 1]
        pin = pins[name] = {"DIRECTION": None, "USE": None, "shapes": {}}
        at += 2
        while words[at:at + 2] != ["END", name]:
            if words[at] == "PORT":
                at = read_port(words, at + 1, pin["shapes"], path, name)
                continue
            end = following(words, ";", at, path)
            if words[at] in ("DIRECTION", "USE"):
                pin[words[at]] = " ".join(words[at + 1:end])
            at = end + 1
        at += 2
    return pins


def read_port(words, at, shapes, path, pin):
    layer = None
    while words[at] != "END":
        end = following(words, ";", at, path)
        statement = words[at:end]
        if statement[0] == "LAYER":
            layer = " ".join(statement[1:])
        elif statement[0] in ("VIA", "CLASS") or (statement[0] in ("RECT", "POLYGON", "PATH", "WIDTH") and layer):
            shapes.setdefault(layer, set()).add(" ".join(statement))
        else:
            raise ValueError(f"cannot read '{' '.join(statement)}' in pin {pin} of {path}")
        at = end + 1
    return at + 1


def compare_lef(path, reference, design):
    """Prints a FAIL line for every pin of the abstract that differs from the reference and returns whether none did."""
    try:
        pins = lef_pins(path, design)
        wanted = lef_pins(reference, design)
    except (OSError, ValueError) as error:
        print(f"FAIL pins: {error}")
        return False
    except IndexError:
        print(f"FAIL pins: {path} or {reference} ends inside MACRO {design}")
        return False
    problems = []
    if not pins or not wanted:
        problems.append(f"no pins in {path if not pins else reference}")
    matched = 0
    for name in sorted(set(pins) | set(wanted)):
        if name not in pins:
            problems.append(f"{name} is missing")
            continue
        if name not in wanted:
            problems.append(f"{name} is not in the reference")
            continue
        before = len(problems)
        for key in ("DIRECTION", "USE"):
            if pins[name][key] != wanted[name][key]:
                problems.append(f"{name} {key} {pins[name][key]}, the reference has {wanted[name][key]}")
        for layer in sorted(set(pins[name]["shapes"]) | set(wanted[name]["shapes"]), key=str):
            found = pins[name]["shapes"].get(layer, set())
            expected = wanted[name]["shapes"].get(layer, set())
            for shape in sorted(expected - found)[:3]:
                problems.append(f"{name} on {layer} lacks {shape}")
            for shape in sorted(found - expected)[:3]:
                problems.append(f"{name} on {layer} has {shape}, which the reference has not")
        matched += len(problems) == before
    for line in problems:
        print(f"FAIL pins: {line}")
    print(f"pins: {matched} of {len(wanted)} match {reference}")
    return not problems


def lef_size(path, design):
    words = re.sub(r"#.*", "", Path(path).read_text()).split()
    for at in range(len(words) - 3):
        if words[at] == "SIZE" and words[at + 2] == "BY":
            return float(words[at + 1]), float(words[at + 3])
    raise ValueError(f"no SIZE in {path}")


def check_pin_edges(path, pin_file, design):
    """Prints a FAIL line for every pin of the abstract that is off its pin-file edge or out of the file's order."""
    try:
        pins = lef_pins(path, design)
        width, height = lef_size(path, design)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL pin edges: {error}")
        return False
    groups = []
    for line in Path(pin_file).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group":
            groups.append({"name": words[1], "edge": words[2], "layer": words[3], "pins": []})
        elif groups:
            groups[-1]["pins"].append(words[0])
    problems = []
    placed = 0
    for group in groups:
        along = []
        for name in group["pins"]:
            shapes = pins.get(name, {}).get("shapes", {}).get(group["layer"], set())
            rects = [[float(value) for value in shape.split()[1:5]] for shape in shapes if shape.startswith("RECT")]
            if not rects:
                problems.append(f"{name} has no rectangle on {group['layer']}")
                continue
            x0, y0, x1, y1 = rects[0]
            touches = {"south": y0 <= 0.01, "north": y1 >= height - 0.01, "west": x0 <= 0.01, "east": x1 >= width - 0.01}
            if not touches[group["edge"]]:
                problems.append(f"{name} at ({x0:.2f}, {y0:.2f}) is not on the {group['edge']} edge")
                continue
            along.append((x0 + x1) / 2 if group["edge"] in ("south", "north") else (y0 + y1) / 2)
            placed += 1
        if along != sorted(along):
            problems.append(f"group {group['name']} is not in the pin file's order along the {group['edge']} edge")
    if not groups:
        problems.append(f"no pin groups in {pin_file}")
    for line in problems[:20]:
        print(f"FAIL pin edges: {line}")
    print(f"pin edges: {placed} pins of {sum(len(group['pins']) for group in groups)} on their edges of {pin_file}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", help="folder of the written views")
    parser.add_argument("--design", default="trace_decoder")
    parser.add_argument("--load", default="0.015", help="output load in pF")
    parser.add_argument("--reference-lef", help="abstract LEF whose pins the views' abstract must repeat")
    parser.add_argument("--compare-lef", help="abstract LEF to compare with --reference-lef alone, without the views")
    parser.add_argument("--pin-edges", action="store_true",
                        help="check that the abstract's pins lie on the pin file's edges in its order")
    parser.add_argument("--edges-of", nargs=2, metavar=("LEF", "PINS"),
                        help="check an abstract's pins against a pin file alone, without the views")
    args = parser.parse_args()
    if args.compare_lef:
        if not args.reference_lef:
            parser.error("--compare-lef needs --reference-lef")
        same = compare_lef(args.compare_lef, args.reference_lef, args.design)
        print("PASS: the abstract's pins are those of the reference" if same else "FAIL")
        return 0 if same else 1
    if args.edges_of:
        same = check_pin_edges(args.edges_of[0], args.edges_of[1], args.design)
        print("PASS: the abstract's pins lie on the pin file's edges in its order" if same else "FAIL")
        return 0 if same else 1
    if not args.views:
        parser.error("--views, --compare-lef or --edges-of is needed")
    views = Path(args.views)

    ports = netlist_ports(views / f"{args.design}.v", args.design)
    netlist_bits = {}
    for way, width, name in ports:
        if not width:
            netlist_bits[name] = way
            continue
        high, low = sorted(int(bound) for bound in re.findall(r"\d+", width))[::-1]
        netlist_bits.update({f"{name}[{bit}]": way for bit in range(low, high + 1)})
    failed = False
    arrivals = {}
    with tempfile.TemporaryDirectory() as folder:
        wrapper_path = Path(folder) / "view_check.v"
        wrapper_path.write_text(wrapper(ports, args.design))
        for corner in CORNERS:
            liberty = views / f"{args.design}_{corner}.lib"
            if not liberty.is_file():
                print(f"FAIL {corner}: no view {liberty}")
                failed = True
                continue
            log, problem = read_view(liberty, wrapper_path, args.design, args.load)
            if log is None:
                print(f"FAIL {corner}: {liberty} fails in sta\n{problem}")
                failed = True
                continue
            for line in re.findall(r"^MISSING .*$", log, re.M):
                print(f"FAIL {corner}: {line}")
            model = dict(re.findall(r"^MODEL (\S+) (\S+)$", log, re.M))
            buses = {name.split("[")[0] for name in model if "[" in name}
            model_bits = {name: way for name, way in model.items() if name not in buses}
            if model_bits != netlist_bits:
                extra = sorted(set(model_bits) - set(netlist_bits)) + sorted(set(netlist_bits) - set(model_bits))
                print(f"FAIL {corner}: the model's ports differ from the netlist's {len(netlist_bits)} bits ({' '.join(extra[:8])})")
                failed = True
            found = {}
            for side, clock, port, time in re.findall(r"^ARRIVAL (max|min) (\S+) (\S+) (\S+)$", log, re.M):
                key = (side, clock)
                value = float(time)
                if key not in found or (value > found[key][1] if side == "max" else value < found[key][1]):
                    found[key] = (port, value)
            if not found:
                print(f"FAIL {corner}: no clock-to-output arc")
                failed = True
            arrivals[corner] = found
            print(f"{corner}: {len(model_bits)} port bits, " + ", ".join(
                f"{clock} {side} {value:.3f} ns at {port}" for (side, clock), (port, value) in sorted(found.items())))

    # CORNER ORDER
    if len(arrivals) == len(CORNERS):
        for side, clock in sorted(set.union(*(set(found) for found in arrivals.values()))):
            values = [arrivals[corner].get((side, clock), (None, None))[1] for corner in CORNERS]
            if None in values:
                print(f"FAIL: {clock} {side} clock-to-output is missing at some corner")
                failed = True
            elif not values[0] > values[1] > values[2]:
                print(f"FAIL: {clock} {side} clock-to-output does not fall from slow to fast: "
                      + ", ".join(f"{corner} {value:.3f}" for corner, value in zip(CORNERS, values)))
                failed = True

    # PIN FILE
    pin_file = views / f"{args.design}.pins"
    if not pin_file.is_file():
        print(f"FAIL: no pin file {pin_file}")
        failed = True
    else:
        listed = {line.split()[0] for line in pin_file.read_text().splitlines()
                  if line.strip() and not line.startswith("#") and not line.startswith("group ")}
        missing = sorted(set(netlist_bits) - listed)
        if missing:
            print(f"FAIL: the pin file leaves out {len(missing)} port bits ({' '.join(missing[:8])})")
            failed = True

    # ABSTRACT PINS
    if args.reference_lef and not compare_lef(views / f"{args.design}.lef", args.reference_lef, args.design):
        failed = True

    # PIN EDGES
    if args.pin_edges and (not pin_file.is_file() or not check_pin_edges(views / f"{args.design}.lef", pin_file, args.design)):
        failed = True

    summary = "every view reads, carries every port and is fastest at the fast corner, "
    if args.reference_lef:
        summary += "the pin file places every port and the abstract's pins are those of the reference"
    elif args.pin_edges:
        summary += "the pin file places every port and the abstract's pins lie on its edges in its order"
    else:
        summary += "and the pin file places every port"
    print("FAIL" if failed else "PASS: " + summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
