#!/bin/sh
# Usage: check_views_selftest.sh REFERENCE_LEF WORK_DIR
# The pin comparison of the view check must reject an abstract with a signal pin's rectangle moved, a pin left out or
# a pin turned the other way, and must accept an unchanged copy.
set -e
reference=$1
work=$2
mkdir -p "$work"
cp "$reference" "$work/unchanged.lef"
python3 - "$reference" "$work" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r"^\s*PIN (\S+)\s.*?USE SIGNAL ;.*?^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text, re.S | re.M)
if not pin:
    sys.exit("no signal pin with a rectangle in %s" % sys.argv[1])
x0, y0, x1, y1 = pin.group(2, 3, 4, 5)
moved = "%s%g %s %g %s%s" % (text[:pin.start(2)], float(x0) + 0.48, y0, float(x1) + 0.48, y1, text[pin.end(5):])
open(sys.argv[2] + "/rect_moved.lef", "w").write(moved)
name = re.escape(pin.group(1))
missing, count = re.subn(r"^\s*PIN %s\n.*?^\s*END %s\n" % (name, name), "", text, count=1, flags=re.S | re.M)
turned, turns = re.subn(r"DIRECTION INPUT ;", "DIRECTION OUTPUT ;", text, count=1)
if count != 1 or turns != 1:
    sys.exit("no input pin to take out or turn in %s" % sys.argv[1])
open(sys.argv[2] + "/pin_missing.lef", "w").write(missing)
open(sys.argv[2] + "/pin_turned.lef", "w").write(turned)
PY

passed=0
failed=0
expect() {
  case=$1
  pattern=$2
  name=$3
  if python3 scripts/check_views.py --compare-lef "$work/$case.lef" --reference-lef "$reference" > "$work/$case.log" 2>&1; then
    echo "FAIL selftest: the pin comparison passed $name"
    failed=$((failed + 1))
  elif ! grep -q "^FAIL pins: .*$pattern" "$work/$case.log"; then
    echo "FAIL selftest: the pin comparison failed on $name, but not for the $pattern"
    failed=$((failed + 1))
  else
    grep "^FAIL pins" "$work/$case.log"
    echo "PASS selftest: $name is rejected"
    passed=$((passed + 1))
  fi
}
expect rect_moved "lacks RECT" "a signal pin's rectangle moved by 0.48 um"
expect pin_missing "is missing" "a pin left out"
expect pin_turned "DIRECTION OUTPUT" "an input pin turned into an output"

if python3 scripts/check_views.py --compare-lef "$work/unchanged.lef" --reference-lef "$reference" > "$work/unchanged.log" 2>&1; then
  grep "^pins:" "$work/unchanged.log"
  echo "PASS selftest: an unchanged copy passes"
  passed=$((passed + 1))
else
  cat "$work/unchanged.log"
  echo "FAIL selftest: an unchanged copy does not pass"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
