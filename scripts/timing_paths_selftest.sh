#!/bin/sh
# Usage: timing_paths_selftest.sh SETUP_RPT WORK_DIR
# The path summary must refuse a report cut inside a path, a file without paths, and a count deeper than the
# report lists per group, and must print exactly five rows from the whole report.
set -e
work=$2
mkdir -p "$work"
cut_line=$(grep -n 'data arrival time' "$1" | sed -n 3p | cut -d: -f1)
test -n "$cut_line"
head -n "$cut_line" "$1" > "$work/truncated.rpt"
grep -v '^Startpoint' "$1" > "$work/no_paths.rpt"

passed=0
failed=0
expect_fail() {
  name=$1
  pattern=$2
  shift 2
  if python3 scripts/timing_paths.py "$@" > "$work/out.rst" 2> "$work/err.log"; then
    echo "FAIL selftest: the summary accepted $name"
    failed=$((failed + 1))
  elif ! grep -q "^FAIL .*$pattern" "$work/err.log" || test -s "$work/out.rst"; then
    echo "FAIL selftest: the summary failed on $name without the expected message or printed a table"
    cat "$work/err.log"
    failed=$((failed + 1))
  else
    cat "$work/err.log"
    echo "PASS selftest: $name is rejected"
    passed=$((passed + 1))
  fi
}
expect_fail "a report cut inside its second path" "has no slack" "$work/truncated.rpt"
expect_fail "a report without Startpoint lines" "no path found" "$work/no_paths.rpt"
expect_fail "more paths than the report lists per group" "too few for the worst" -n 6 "$1"

rows=$(python3 scripts/timing_paths.py "$1" | grep -c '^   \* - [-0-9]' || true)
if test "$rows" -eq 5; then
  echo "PASS selftest: the whole report gives 5 rows"
  passed=$((passed + 1))
else
  echo "FAIL selftest: the whole report gives $rows rows, not 5"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
