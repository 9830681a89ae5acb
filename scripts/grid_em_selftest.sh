#!/bin/sh
# The supply electromigration check must pass on a small grid of its own and fail on each bad copy of it.
cd "$(dirname "$0")/.."
work=${BUILD:-build}/grid_em_selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

# A GRID OF ITS OWN
# Per net: one TopMetal1 strap over a Metal1 followpin with a stack of two cuts on Via1 to Via4 and four on TopVia1,
# a standard cell's 0.26 um pin beyond the rail's end, and a second strap over a bank's 2.81 um Metal4 stripe with
# a stack of 48 Via4 and 8 TopVia1 cuts. 1 mA enters each net, half at each stack. The window's parts equal the
# planning currents, so the factor is 1 and a row's current is its judged current. Each case names what it changes.
cat > "$work/make_case.py" <<'EOF'
import json, sys
from pathlib import Path

folder = Path(sys.argv[1])
changes = dict(arg.split("=", 1) for arg in sys.argv[2:])
units = 1000


def um(v):
    return round(v * units)


dump = ["UNITS %d" % units]
rows = {}
for net, dy in (("VDD", 0.0), ("VSS", 50.0)):
    def box(x0, y0, x1, y1):
        return "%d %d %d %d" % (um(x0), um(y0 + dy), um(x1), um(y1 + dy))

    rail_y = 10.0
    dump.append("WIRE %s TopMetal1 %s STRIPE" % (net, box(0, 0, 4, 40)))
    dump.append("WIRE %s TopMetal1 %s STRIPE" % (net, box(19, 0, 23, 40)))
    dump.append("WIRE %s Metal1 %s FOLLOWPIN" % (net, box(-10, rail_y - 0.22, 10, rail_y + 0.22)))
    cuts = {"Via1": 2, "Via2": 2, "Via3": 2, "Via4": 2, "TopVia1": 4}
    if net == "VDD" and "cut_removed" in changes:
        cuts[changes["cut_removed"]] -= 1
    stack = (("Via1", "Metal1", "Metal2"), ("Via2", "Metal2", "Metal3"), ("Via3", "Metal3", "Metal4"),
             ("Via4", "Metal4", "Metal5"), ("TopVia1", "Metal5", "TopMetal1"))
    for cut, lower, upper in stack:
        dump.append("VIA %s %s %d %s %s %d %d %s %s_stack" % (net, cut, cuts[cut], lower, upper, um(2), um(rail_y + dy),
                                                            box(1, rail_y - 0.22, 3, rail_y + 0.22), cut))
    dump.append("VIA %s Via4 48 Metal4 Metal5 %d %d %s bank_stack" % (net, um(21.405), um(15 + dy), box(20, 14, 22.81, 16)))
    dump.append("VIA %s TopVia1 8 Metal5 TopMetal1 %d %d %s bank_top" % (net, um(21.405), um(15 + dy),
                                                                           box(20, 14, 22.81, 16)))
    pin = "VDD!" if net == "VDD" else "VSS!"
    dump.append("PIN %s MACRO Metal4 %s bank0 %s" % (net, box(20, 0, 22.81, 30), pin))
    dump.append("PIN %s CELL Metal1 %s cell0 %s" % (net, box(9.5, rail_y - 0.13, 12, rail_y + 0.13), net))

    y = rail_y + dy
    net_rows = []
    for cut, lower, upper in reversed(stack):
        net_rows.append((upper, 2, y, lower, 2, y, 0.0005))
    net_rows += [("Metal1", 2, y, "Metal1", 6, y, float(changes.get("segment", 0.0003)) if net == "VDD" else 0.0003),
                 ("Metal1", 2, y, "Metal1", -5, y, 0.0002),
                 ("Metal1", 6, y, "Metal1", 9.8, y, 0.0002),
                 ("Metal1", 9.8, y, "Metal1", 11, y, 0.0001),
                 ("TopMetal1", 21.405, 15 + dy, "Metal5", 21.405, 15 + dy, 0.0005),
                 ("Metal5", 21.405, 15 + dy, "Metal4", 21.405, 15 + dy, 0.0005),
                 ("Metal4", 21.405, 15 + dy, "Metal4", 21.405, 5 + dy, 0.0005)]
    if net == "VDD" and "unmatched" in changes:
        net_rows.append(("Metal1", 30, y, "Metal1", 31, y, 0.0001))
    if net == "VDD" and "layer" in changes:
        net_rows.append((changes["layer"], 2, y, changes["layer"], 3, y, 0.0001))
    if net == "VDD" and "via_without_row" in changes:
        net_rows = [r for r in net_rows if (r[0], r[3]) != ("Metal2", "Metal1")]
    if net == "VSS" and "no_rows" in changes:
        net_rows = []
    rows[net] = net_rows

count = len(dump) - 1
if "dump_cut" in changes:
    dump = dump[:-3]
else:
    dump.append("END %d" % count)
(folder / "grid.dump").write_text("\n".join(dump) + "\n")

ir = folder / "ir"
ir.mkdir()
header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
for net, volts in (("VDD", 1.2), ("VSS", 0.0)):
    text = header + "".join("%s,%g,%g,%s,%g,%g,%.9g\n" % row for row in rows[net])
    if net == "VDD" and "csv_cut" in changes:
        text = text[:-12]
    (ir / ("%s.current.csv" % net)).write_text(text)
    (ir / ("%s.log" % net)).write_text("Supply voltage : %g V\nTotal power : 0.0012 W\nSCRIPT FINISHED\n" % volts)
(folder / "report.json").write_text(json.dumps({"figures": {"power_mw": 1.2, "macro_power_mw": 0.3,
                                                            "clock_power_mw": 0.3}}))
EOF

expect() {
  want=$1
  name=$2
  shift 2
  mkdir -p "$work/$name"
  python3 "$work/make_case.py" "$work/$name" "$@" || { echo "FAIL $name: case not written"; failures=$((failures + 1)); return; }
  if python3 scripts/grid_em.py --dump "$work/$name/grid.dump" --ir "$work/$name/ir" \
       --report "$work/$name/report.json" --planning 0.25,0.25,0.5 --name "$name" > "$work/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ]; then
    echo "ok   $name: $got"
  else
    echo "FAIL $name: expected $want, got $got"
    sed 's/^/     /' "$work/$name.log"
    failures=$((failures + 1))
  fi
}

expect pass unmodified
# The followpin is 0.44 um wide, so its limit is 0.44 mA.
expect fail segment_over segment=0.000441
expect pass segment_under segment=0.000439
# The stack's Via1 array carries 0.5 mA on two cuts of 0.4 mA; on one it is over.
expect fail via_cut_removed cut_removed=Via1
expect fail unmatched_row unmatched=1
expect fail via_array_without_row via_without_row=1
expect fail net_without_rows no_rows=1
expect fail layer_without_limit layer=TopMetal2
expect fail csv_cut_short csv_cut=1
expect fail dump_cut_short dump_cut=1

# The unmodified case must have judged every kind of row it holds.
for kind in "grid wire" "cell pin" "bank stripe" "via array" "strap bound"; do
  if ! grep -q "$kind" "$work/unmodified.log"; then
    echo "FAIL unmodified: no '$kind' in its report"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "grid_em self-test: $failures FAILED"
  exit 1
fi
echo "grid_em self-test: all cases as expected"
