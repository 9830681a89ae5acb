#!/bin/sh
# Usage: PNR_RUN=COMMAND eco_metal_selftest.sh START_ODB RESULT_DIR WORK_DIR
# The metal-only stage must stop on a touched net that loses a pin and has Metal5 wire, and the DEF and GDS
# comparisons must reject a moved wire of an untouched net, a branched net without one of its base shapes or with a
# Metal5 shape, and a new Metal5 shape.
start=$1
result=$2
work=$3
design=trace_decoder
mkdir -p "$work"
failed=0

report() {
  if [ "$1" = pass ]; then
    echo "PASS selftest: $2"
  else
    echo "FAIL selftest: $2"
    failed=1
  fi
}

# HELD WIRE
# The first net whose wiring reaches Metal5 loses one of its cell pins.
python3 - "${start%.odb}.def" "$work/held.eco" <<'PY' || exit 2
import sys
sys.path.insert(0, "scripts")
from def_wiring import read_nets, split_entry
_, nets, _ = read_nets(sys.argv[1])
for name, entry in nets.items():
    connections, wiring = split_entry(entry)
    if "Metal5" in wiring and connections[2:3] == ["("] and connections[3] != "PIN":
        with open(sys.argv[2], "w") as handle:
            handle.write("disconnect %s %s\n" % (connections[3], connections[4]))
        break
else:
    sys.exit("no net with Metal5 wire and a cell pin in %s" % sys.argv[1])
PY
if ECO_START="$start" ECO_CONNECTIONS="$work/held.eco" ECO_NAME=selftest FLOW_BUILD="$work/stage" \
    $PNR_RUN flow/eco_metal.tcl > "$work/held.log" 2>&1; then
  report fail "the stage routed $(cat "$work/held.eco") on a net with Metal5 wire"
elif grep -q "shapes on held layers in the base" "$work/held.log"; then
  grep -m 1 "shapes on held layers" "$work/held.log"
  report pass "the stage stops before routing a net with Metal5 wire"
else
  tail -5 "$work/held.log"
  report fail "the stage stopped, but not on the held layers"
fi

# MOVED WIRE
# The first wire segment of the first untouched routed net moves by one track.
python3 - "$result/$design.def" "$result/work/nets.txt" "$work/moved.def" <<'PY' || exit 2
import re, sys
touched = set(open(sys.argv[2]).read().split())
lines = open(sys.argv[1]).readlines()
inside, name = False, None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif inside and line.lstrip().startswith("- "):
        name = line.split()[1]
    elif inside and name not in touched and "ROUTED" in line:
        point = re.search(r"\( (\d+) ", line)
        lines[index] = line[:point.start(1)] + str(int(point.group(1)) + 480) + line[point.end(1):]
        break
open(sys.argv[3], "w").writelines(lines)
PY
if python3 scripts/compare_def.py --start "${start%.odb}.def" --result "$work/moved.def" --nets "$result/work/nets.txt" \
    > "$work/moved.log" 2>&1; then
  report fail "the DEF comparison passed a moved wire"
elif grep -q "changed but is not touched" "$work/moved.log"; then
  grep -m 1 "^ERROR" "$work/moved.log"
  report pass "the DEF comparison rejects a moved wire of an untouched net"
else
  cat "$work/moved.log"
  report fail "the DEF comparison failed, but not on the moved wire"
fi

# BRANCHED NET
# The first branched net loses one base shape, and then gains one on Metal5.
branches="$result/work/branches.txt"
compare_branches() {
  python3 scripts/compare_def.py --start "${start%.odb}.def" --result "$1" --nets "$result/work/nets.txt" \
    --branches "$branches" --lef "$TECH_LEF" --allowed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
}
if [ ! -s "$branches" ]; then
  report fail "the result in $result has no branched net"
else
  python3 - "${start%.odb}.def" "$result/$design.def" "$branches" "$work/lost.def" "$work/metal5_branch.def" <<'PY' || exit 2
import sys
sys.path.insert(0, "scripts")
from def_wiring import read_nets
name = open(sys.argv[3]).read().split()[0]
_, start, _ = read_nets(sys.argv[1])
base = [line.strip() for line in start[name] if line.lstrip().startswith("NEW ")]
lines = open(sys.argv[2]).readlines()
first = next(index for index, line in enumerate(lines) if line.startswith("    - %s " % name))
lost = next(index for index in range(first, len(lines)) if lines[index].strip() in base)
open(sys.argv[4], "w").writelines(lines[:lost] + lines[lost + 1:])
x, y = lines[lost].split("(")[1].split()[:2]
added = "      NEW Metal5 ( %s %s ) ( %d * )\n" % (x, y, int(x) + 960)
open(sys.argv[5], "w").writelines(lines[:lost] + [added] + lines[lost:])
PY
  if compare_branches "$work/lost.def" > "$work/lost.log" 2>&1; then
    report fail "the DEF comparison passed a branched net without one of its base shapes"
  elif grep -q "^ERROR branched net .* lost 1 base shapes" "$work/lost.log"; then
    grep -m 1 "^ERROR" "$work/lost.log"
    report pass "the DEF comparison rejects a branched net that lost a base shape"
  else
    cat "$work/lost.log"
    report fail "the DEF comparison failed, but not on the lost base shape"
  fi
  if compare_branches "$work/metal5_branch.def" > "$work/metal5_branch.log" 2>&1; then
    report fail "the DEF comparison passed a branched net with a new Metal5 shape"
  elif grep -q "^ERROR branched net .* has new shapes on Metal5" "$work/metal5_branch.log"; then
    grep -m 1 "^ERROR" "$work/metal5_branch.log"
    report pass "the DEF comparison rejects a branch on Metal5"
  else
    cat "$work/metal5_branch.log"
    report fail "the DEF comparison failed, but not on the Metal5 shape"
  fi
fi

# NEW METAL5 SHAPE
$PYTHON_EXE - "$result/gds/$design.gds" "$work/metal5.gds" "$design" <<'PY' || exit 2
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[3])
top.shapes(layout.layer(67, 0)).insert(db.Box(100000, 100000, 101000, 100400))
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(sys.argv[2], save)
PY
if $PYTHON_EXE scripts/compare_gds.py --start "$result/gds/$design.gds" --result "$work/metal5.gds" --top "$design" \
    --allowed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 > "$work/metal5.log" 2>&1; then
  report fail "the GDS comparison passed a new Metal5 shape"
elif grep -q "^FAIL layers other than .*Metal5.drawing" "$work/metal5.log"; then
  grep "^FAIL" "$work/metal5.log"
  report pass "the GDS comparison rejects a new Metal5 shape"
else
  tail -5 "$work/metal5.log"
  report fail "the GDS comparison failed, but not on Metal5"
fi

exit $failed
