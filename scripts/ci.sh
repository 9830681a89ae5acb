#!/bin/sh
# Landing checks: the case generator against the released cases, function of all three revisions and of the 175 MHz
# grade's bench, the flows through global placement of revision A, the compact derivative and the grade side by side,
# equivalence, early sign-off, floorplan.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED"
  fi
}

step cases make check-cases
step cases-selftest make check-cases-selftest
step function signoff run signoff/trace_decoder.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 4
step ecob-source make ecob-source
step ecob-function signoff run signoff/trace_decoder_ecob.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-ecob-function -j 4
step revb-source make revb-source
step revb-function signoff run signoff/trace_decoder_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-revb-function -j 4
step flows make -j3 ci-flow compact-ci-flow fast-ci-flow fast-design SYNTH_THREADS=5 PNR_THREADS=5
step fast-function signoff run signoff/trace_decoder_fast.toml --only lock,design,bench --out build/signoff/ci-fast-function -j 4
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step equivalence make equiv
step early make early
step scan-shift make scan-sim
step reset-x make xcheck
step compact-floorplan make check-compact-floorplan
step compact-floorplan-selftest make check-compact-floorplan-selftest
step compact-early make early-compact
step fast-floorplan make check-fast-floorplan
step fast-floorplan-selftest make check-fast-floorplan-selftest
step fast-early make early-fast

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
