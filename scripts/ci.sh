#!/bin/bash
# Landing checks: the source copies first, then the function checks and the flows with their checks side by side.
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
group=sources

# Each step's verdict and seconds go to its group's list, since the groups run in subshells of their own.
step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$SECONDS
  if "$@"; then
    verdict=passed
  elif [ "$1" = make ] && grep -q "^$2 " signoff/pending 2>/dev/null; then
    # An own check that misses a listed item still runs and prints its failure, and counts as pending.
    verdict=pending
  else
    verdict=FAILED
  fi
  echo "=== $name $verdict in $((SECONDS - start)) s"
  echo "$verdict $name $((SECONDS - start))" >> "$logs/$group.steps"
}

# SOURCES AND DESIGN DESCRIPTIONS
# Both groups read these, so they are made before the groups start. A source copy made by two makes at once would be
# torn.
step ecob-source make ecob-source
step revb-source make revb-source
step lp-source make lp-source
step ecoc-source make ecoc-source
step designs make -j2 --output-sync=target fast-design deep-design

# FUNCTION
# Nine of the 15 cores: the case checks, whose self-test runs four generators at once, then every sign-off run at
# -j 9, one after another.
function_jobs=9
function_group() {
  step cases make check-cases
  step cases-selftest make check-cases-selftest
  step model-tests make model-tests
  step function signoff run signoff/trace_decoder.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j $function_jobs
  step ecob-function signoff run signoff/trace_decoder_ecob.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-ecob-function -j $function_jobs
  step revb-function signoff run signoff/trace_decoder_revb.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-revb-function -j $function_jobs
  step fast-function signoff run signoff/trace_decoder_fast.toml --only lock,design,bench \
    --out build/signoff/ci-fast-function -j $function_jobs
  step deep-function signoff run signoff/trace_decoder_deep.toml --only lock,design,bench \
    --out build/signoff/ci-deep-function -j $function_jobs
  step lp-function signoff run signoff/trace_decoder_lp.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-lp-function -j $function_jobs
  step lp-idle-lock signoff run signoff/trace_decoder_lp_idle.toml --only lock --out build/signoff/ci-lp-idle-lock \
    -j $function_jobs
  step ecoc-function signoff run signoff/trace_decoder_lp_ecoc.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-ecoc-function -j $function_jobs
  step ecoc-idle-lock signoff run signoff/trace_decoder_lp_idle_ecoc.toml --only lock \
    --out build/signoff/ci-ecoc-idle-lock -j $function_jobs
  step power-window python3 scripts/workload_window.py \
    signoff/trace_decoder.toml:build/signoff/ci-function/bench/run.test=workload.log \
    signoff/trace_decoder_ecob.toml:build/signoff/ci-ecob-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_revb.toml:build/signoff/ci-revb-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_compact.toml:build/signoff/ci-revb-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_fast.toml:build/signoff/ci-fast-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_deep.toml:build/signoff/ci-deep-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_lp.toml:build/signoff/ci-lp-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_lp_idle.toml:build/signoff/ci-lp-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_lp_ecoc.toml:build/signoff/ci-ecoc-function/bench/run.test=workload,cases=cases.log \
    signoff/trace_decoder_lp_idle_ecoc.toml:build/signoff/ci-ecoc-function/bench/run.test=workload,cases=cases.log
  step power-window-selftest make power-window-selftest
  step bank-energy-selftest make bank-energy-selftest
  step gate-activity-selftest make gate-activity-selftest
  step grid-em-selftest make check-em-selftest
}

# FLOWS
# The other six cores: the five flows three at a time at two threads each, then their checks, which take at most
# six. The function runs scale with their cores and these checks hardly do, so the function group gets the larger
# share.
flow_group() {
  step flows make -j3 --output-sync=target ci-flow compact-ci-flow fast-ci-flow deep-ci-flow lp-ci-flow \
    SYNTH_THREADS=2 PNR_THREADS=2
  step floorplan make check-floorplan
  step floorplan-selftest make check-floorplan-selftest
  step equivalence make equiv EQUIV_THREADS=6
  step early make early
  step scan-shift make scan-sim
  step reset-x make xcheck
  step compact-floorplan make check-compact-floorplan
  step compact-floorplan-selftest make check-compact-floorplan-selftest
  step compact-early make early-compact
  step fast-floorplan make check-fast-floorplan
  step fast-floorplan-selftest make check-fast-floorplan-selftest
  step fast-early make early-fast
  step deep-floorplan make check-deep-floorplan
  step deep-floorplan-selftest make check-deep-floorplan-selftest
  step deep-early make early-deep
  step lp-floorplan make check-lp-floorplan
  step lp-floorplan-selftest make check-lp-floorplan-selftest
  step lp-early make early-lp
  step lp-spares make check-lp-spares-placed
  step spare-access-window-selftest make check-spare-access-window-selftest
  step lp-equivalence make equiv-lp-placed EQUIV_THREADS=6
}

# GROUPS
declare -A running
for name in function flow; do
  ( group=$name; begin=$SECONDS; ${group}_group; echo "=== group $group ended after $((SECONDS - begin)) s" ) \
    > "$logs/$name.log" 2>&1 &
  running[$!]=$name
done

# A group's log is printed when it ends. A group that ends other than through its last line fails as a whole.
while [ ${#running[@]} -gt 0 ]; do
  wait -n -p ended
  status=$?
  name=${running[$ended]}
  unset "running[$ended]"
  echo "=== log of group $name ($logs/$name.log)"
  cat "$logs/$name.log"
  if [ "$status" -ne 0 ] || ! tail -1 "$logs/$name.log" | grep -q "^=== group $name ended"; then
    echo "FAILED group-$name 0" >> "$logs/$name.steps"
  fi
done

# VERDICT
verdicts=$(cat "$logs/sources.steps" "$logs/function.steps" "$logs/flow.steps" 2>/dev/null)
passed=$(printf '%s\n' "$verdicts" | grep -c '^passed ')
failed=$(printf '%s\n' "$verdicts" | grep -c '^FAILED ')
failures=$(printf '%s\n' "$verdicts" | awk '$1 == "FAILED" { printf " %s", $2 }')
echo "slowest steps:"
printf '%s\n' "$verdicts" | sort -k3,3nr | head -5 | awk '{ printf "  %-28s %5d s  %s\n", $2, $3, $1 }'
pending=$(printf '%s\n' "$verdicts" | awk '$1 == "pending" { printf " %s", $2 }')
echo "failed steps:${failures:- none}"
echo "pending steps, listed in signoff/pending:${pending:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
