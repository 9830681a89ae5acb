#!/bin/sh
# Usage: check_floorplan_selftest.sh FLOORPLAN_DEF PLACED_DEF WORK_DIR
# The floorplan check must reject a layout whose first SRAM is turned with its pins away from the channel.
set -e
mkdir -p "$3"
bad="$3/turned_wrongly.def"
python3 - "$2" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
turned, count = re.subn(r"(RM_IHPSG13_\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*\S+\s+\S+\s*\)\s+)W\b", r"\1E", text, count=1)
if count != 1:
    sys.exit("no SRAM turned W in %s" % sys.argv[1])
open(sys.argv[2], "w").write(turned)
PY

if python3 scripts/check_floorplan.py --floorplan "$1" --placed "$bad" > "$3/check.log"; then
  echo "FAIL selftest: the check passed a bank turned the wrong way"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL orientation" "$3/check.log"; then
  echo "FAIL selftest: the check failed, but not on the orientation"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$3/check.log"
echo "PASS selftest: a bank turned the wrong way is rejected"
echo "1 passed, 0 failed"
