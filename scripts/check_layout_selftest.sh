#!/bin/sh
# Usage: PNR_RUN=COMMAND check_layout_selftest.sh PLACED_ODB WORK_DIR
# Both clock checks must reject a layout without a clock tree.
mkdir -p "$2"
failed=0
for check in sram_clock spare_slots; do
  if CHECK_DB="$1" $PNR_RUN "scripts/$check.tcl" > "$2/$check.log" 2>&1; then
    echo "FAIL selftest: $check passed a layout without a clock tree"
    failed=1
  elif ! grep -q "^FAIL" "$2/$check.log"; then
    echo "FAIL selftest: $check stopped without judging the layout"
    tail -5 "$2/$check.log"
    failed=1
  else
    grep -m 2 "^FAIL" "$2/$check.log"
    echo "PASS selftest: $check rejects a layout without a clock tree"
  fi
done
exit $failed
