#!/bin/sh
# Usage: check_pin_edges_selftest.sh ABSTRACT_LEF PIN_FILE WORK_DIR
# The pin-edge check of the view check must reject a pin file with two south pins swapped and one with a group on
# the wrong edge, and must accept the pin file that the abstract was written from.
set -e
lef=$1
pins=$2
work=$3
mkdir -p "$work"
python3 - "$pins" "$work" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
south = [at for at, line in enumerate(lines) if line.startswith("msg_data[")]
if len(south) < 2:
    sys.exit("no two msg_data pins in %s" % sys.argv[1])
swapped = list(lines)
swapped[south[0]], swapped[south[1]] = lines[south[1]], lines[south[0]]
open(sys.argv[2] + "/swapped.pins", "w").write("\n".join(swapped) + "\n")
ring = [at for at, line in enumerate(lines) if line.startswith("group ring west")]
if len(ring) != 1:
    sys.exit("no ring group on the west edge in %s" % sys.argv[1])
moved = list(lines)
moved[ring[0]] = lines[ring[0]].replace(" west ", " east ")
open(sys.argv[2] + "/wrong_edge.pins", "w").write("\n".join(moved) + "\n")
PY

passed=0
failed=0
expect() {
  case=$1
  pattern=$2
  name=$3
  if python3 scripts/check_views.py --edges-of "$lef" "$work/$case.pins" > "$work/$case.log" 2>&1; then
    echo "FAIL selftest: the pin-edge check passed $name"
    failed=$((failed + 1))
  elif ! grep -q "^FAIL pin edges: .*$pattern" "$work/$case.log"; then
    echo "FAIL selftest: the pin-edge check failed on $name, but not for the $pattern"
    failed=$((failed + 1))
  else
    grep "^FAIL pin edges" "$work/$case.log" | head -3
    echo "PASS selftest: $name is rejected"
    passed=$((passed + 1))
  fi
}
expect swapped "not in the pin file's order" "two south pins swapped"
expect wrong_edge "is not on the east edge" "the ring group on the east edge"

if python3 scripts/check_views.py --edges-of "$lef" "$pins" > "$work/unchanged.log" 2>&1; then
  grep "^pin edges:" "$work/unchanged.log"
  echo "PASS selftest: the pin file of the abstract passes"
  passed=$((passed + 1))
else
  cat "$work/unchanged.log"
  echo "FAIL selftest: the pin file of the abstract does not pass"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
