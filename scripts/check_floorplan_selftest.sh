#!/bin/sh
# Usage: check_floorplan_selftest.sh FLOORPLAN_DEF PLACED_DEF WORK_DIR
# The floorplan check must reject a layout whose first SRAM is turned with its pins away from the channel,
# settings whose utilization target the floorplan misses, and an SRAM moved from its reference place.
set -e
work=$3
mkdir -p "$work"
bad="$work/turned_wrongly.def"
python3 - "$2" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
turned, count = re.subn(r"(RM_IHPSG13_\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*\S+\s+\S+\s*\)\s+)W\b", r"\1E", text, count=1)
if count != 1:
    sys.exit("no SRAM turned W in %s" % sys.argv[1])
open(sys.argv[2], "w").write(turned)
PY
sed 's/^set utilization .*/set utilization 0.40/' flow/settings.tcl > "$work/settings_40.tcl"
moved="$work/macro_moved.def"
python3 - "$2" "$moved" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
shifted, count = re.subn(r"(RM_IHPSG13_\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1)
if count != 1:
    sys.exit("no SRAM placement in %s" % sys.argv[1])
open(sys.argv[2], "w").write(shifted)
PY

passed=0
failed=0
expect() {
  pattern=$1
  name=$2
  shift 2
  if python3 scripts/check_floorplan.py "$@" > "$work/$pattern.log" 2>&1; then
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
expect orientation "a bank turned the wrong way" --floorplan "$1" --placed "$bad"
expect utilization "a utilization target of 40%" --floorplan "$1" --placed "$2" --settings "$work/settings_40.tcl"
expect "macro placement" "an SRAM moved from the reference" --floorplan "$1" --placed "$2" --reference "$moved"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
