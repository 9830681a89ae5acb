#!/bin/sh
# Usage: check_floorplan_selftest.sh FLOORPLAN_DEF PLACED_DEF WORK_DIR [CHECK_OPTION...]
# The options, such as a derivative's --settings and --pins, go to every run of the check.
# The floorplan check must reject a layout whose first SRAM is turned with its pins away from the channel, a bank 1
# whose pins run in the other order, settings whose utilization target the floorplan misses, an SRAM moved from its
# reference place, a followpin taken out of the supply grid, a via stack of the grid moved, a grid wire it cannot
# read and a TopMetal1 strap moved, and must accept the unchanged layout as its own reference.
set -e
floorplan=$1
placed=$2
work=$3
shift 3
mkdir -p "$work"
bad="$work/turned_wrongly.def"
python3 - "$placed" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
turned, count = re.subn(r"(RM_IHPSG13_\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*\S+\s+\S+\s*\)\s+)W\b", r"\1E", text, count=1)
if count != 1:
    sys.exit("no SRAM turned W in %s" % sys.argv[1])
open(sys.argv[2], "w").write(turned)
PY
reordered="$work/pin_order_reversed.def"
python3 - "$placed" "$reordered" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
swap = {"E": "FW", "FW": "E"}
flipped, count = re.subn(r"(u_bank1\S*\s+RM_IHPSG13_\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*\S+\s+\S+\s*\)\s+)(FW|E)\b",
                         lambda match: match.group(1) + swap[match.group(2)], text, count=1)
if count != 1:
    sys.exit("no bank 1 turned E or FW in %s" % sys.argv[1])
open(sys.argv[2], "w").write(flipped)
PY
echo "set utilization 0.40" > "$work/settings_40.tcl"
moved="$work/macro_moved.def"
python3 - "$placed" "$moved" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
shifted, count = re.subn(r"(RM_IHPSG13_\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1)
if count != 1:
    sys.exit("no SRAM placement in %s" % sys.argv[1])
open(sys.argv[2], "w").write(shifted)
PY
followpin="$work/followpin_removed.def"
python3 - "$placed" "$followpin" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r"^ *NEW Metal1 \d+ \+ SHAPE FOLLOWPIN \( \d+ \d+ \) \( \d+ \d+ \)\n", "", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no followpin in %s" % sys.argv[1])
open(sys.argv[2], "w").write(cut)
PY
stack="$work/via_stack_moved.def"
python3 - "$placed" "$stack" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
net = re.compile(r"^ *- VDD .*?;", re.S | re.M).search(text, text.find("\nSPECIALNETS"))
point = net and re.search(r"\( (\d+) (\d+) \) via1_", net.group(0))
if not point:
    sys.exit("no Via1 on VDD in %s" % sys.argv[1])
x, y = point.groups()
block, count = re.subn(r"\( %s %s \) (?!via5_6)(via\S+)" % (x, y), r"( %d %s ) \1" % (int(x) + 480, y), net.group(0))
if count < 2:
    sys.exit("one via alone at (%s, %s) in %s" % (x, y, sys.argv[1]))
open(sys.argv[2], "w").write(text[:net.start()] + block + text[net.end():])
PY
garbled="$work/followpin_garbled.def"
python3 - "$placed" "$garbled" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r"(SHAPE FOLLOWPIN \( \d+ \d+ \) \( \d+) \d+ \)", r"\1 )", text, count=1)
if count != 1:
    sys.exit("no followpin in %s" % sys.argv[1])
open(sys.argv[2], "w").write(cut)
PY
strap="$work/strap_moved.def"
python3 - "$placed" "$strap" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
moved, count = re.subn(r"(NEW TopMetal1 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)",
                       lambda m: "%s%d%s%d" % (m.group(1), int(m.group(2)) + 2280, m.group(3), int(m.group(4)) + 2280), text, count=1)
if count != 1:
    sys.exit("no TopMetal1 strap in %s" % sys.argv[1])
open(sys.argv[2], "w").write(moved)
PY

options="$*"
passed=0
failed=0
expect() {
  pattern=$1
  name=$2
  shift 2
  if python3 scripts/check_floorplan.py $options "$@" > "$work/$pattern.log" 2>&1; then
    echo "FAIL selftest: the check passed $name"
    failed=$((failed + 1))
  elif ! grep -q "^FAIL $pattern" "$work/$pattern.log"; then
    echo "FAIL selftest: the check failed on $name, but not on the $pattern"
    failed=$((failed + 1))
  else
    grep "^FAIL $pattern" "$work/$pattern.log"
    echo "PASS selftest: $name is rejected"
    passed=$((passed + 1))
  fi
}
expect orientation "a bank turned the wrong way" --floorplan "$floorplan" --placed "$bad"
expect "pin order" "a bank 1 with its pins in the other order" --floorplan "$floorplan" --placed "$reordered"
expect utilization "a utilization target of 40%" --floorplan "$floorplan" --placed "$placed" --settings "$work/settings_40.tcl"
expect "macro placement" "an SRAM moved from the reference" --floorplan "$floorplan" --placed "$placed" --reference "$moved"
expect "grid followpins" "a followpin missing from the grid" --floorplan "$floorplan" --placed "$placed" --reference "$followpin"
expect "grid vias" "a via stack moved in the grid" --floorplan "$floorplan" --placed "$placed" --reference "$stack"
expect "grid nets" "a followpin with half a point" --floorplan "$floorplan" --placed "$garbled" --reference "$placed"
expect "strap wires" "a TopMetal1 strap moved by one track" --floorplan "$floorplan" --placed "$placed" --reference-straps "$strap"

if python3 scripts/check_floorplan.py --floorplan "$floorplan" --placed "$placed" --reference "$placed" --reference-straps "$placed" \
     $options > "$work/unchanged.log" 2>&1 &&
   test "$(grep -c -E '^PASS (grid|strap) (nets|followpins|vias|wires):' "$work/unchanged.log")" -eq 7; then
  grep -E "^PASS (grid|strap) (nets|followpins|vias|wires):" "$work/unchanged.log"
  echo "PASS selftest: the unchanged layout passes against itself"
  passed=$((passed + 1))
else
  grep "^FAIL" "$work/unchanged.log" || tail -5 "$work/unchanged.log"
  echo "FAIL selftest: the unchanged layout does not pass against itself"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
