#!/bin/sh
# Usage: tools/mutant_equiv.sh [--relation FILE] [--top NAME --clocks "NAMES" --resets "NAMES"]
#          RTL_LIST FILE:LINE ORIGINAL MUTATED [FILE:LINE ORIGINAL MUTATED]... WORK_DIR
# Proves the netlist of a mutant equal to the unmutated RTL; each ORIGINAL must occur exactly once on its LINE.
# Run from the repository root with the environment that the Makefile exports for synthesis and equivalence.
set -e
relation=
while [ $# -gt 0 ]; do
  case "$1" in
    --relation) relation=$(realpath "$2"); shift 2 ;;
    --top) export DESIGN_TOP=$2; shift 2 ;;
    --clocks) export EQUIV_CLOCKS=$2; shift 2 ;;
    --resets) export EQUIV_RESETS=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 5 ] || [ $(( ($# - 2) % 3 )) -ne 0 ]; then
  echo "usage: tools/mutant_equiv.sh [--relation FILE] [--top NAME --clocks \"NAMES\" --resets \"NAMES\"]" \
    "RTL_LIST FILE:LINE ORIGINAL MUTATED [FILE:LINE ORIGINAL MUTATED]... WORK_DIR" >&2
  exit 2
fi
rtl_list=$1
shift
eval "work_arg=\${$#}"

for name in DESIGN_TOP SDC_FUNC STDCELL_SLOW_LIB SRAM_SLOW_LIB TECH_LEF STDCELL_LEF SRAM_LEF SIGNOFF_SDC_DIR; do
  eval "value=\${$name:-}"
  if [ -z "$value" ]; then
    echo "FAIL: $name is not set" >&2
    exit 2
  fi
done
for command in gatesyn eqcheck python3; do
  command -v $command > /dev/null || { echo "FAIL: $command not found" >&2; exit 2; }
done
export SYNTH_THREADS=${SYNTH_THREADS:-4}
export EQUIV_THREADS=${EQUIV_THREADS:-4}
export EQUIV_WALL_S=${EQUIV_WALL_S:-1800}
export SDC_FUNC=$(realpath "$SDC_FUNC")

mkdir -p "$work_arg"
work=$(realpath "$work_arg")
rm -rf "$work/reference" "$work/rtl" "$work/synth" "$work/middles" "$work/hints" "$work/equiv"
mkdir -p "$work/reference" "$work/rtl" "$work/synth"

# SOURCES
# Both sides are copied under their own names, so two listed files of one name are refused.
# Every argument but the last is an edit.
edits=$(python3 -c 'import json, sys; print(json.dumps(sys.argv[1:-1]))' "$@")
python3 - "$rtl_list" "$work" "$edits" <<'PY'
import json, os, sys
rtl_list, work, edits = sys.argv[1], sys.argv[2], json.loads(sys.argv[3])
files = open(rtl_list).read().split()
names = [os.path.basename(f) for f in files]
if len(set(names)) != len(names):
    sys.exit('FAIL: two listed files share a name')
changes = {}
for place, original, mutated in zip(edits[0::3], edits[1::3], edits[2::3]):
    target, line = place.rsplit(':', 1)
    if os.path.realpath(target) not in [os.path.realpath(f) for f in files]:
        sys.exit(f'FAIL: {target} is not in {rtl_list}')
    changes.setdefault(os.path.realpath(target), []).append((target, int(line), original, mutated))
for side in ('reference', 'rtl'):
    with open(os.path.join(work, f'{side}_files.txt'), 'w') as out:
        out.write(' '.join(os.path.join(work, side, n) for n in names) + '\n')
for path, name in zip(files, names):
    text = open(path).read()
    open(os.path.join(work, 'reference', name), 'w').write(text)
    lines = text.split('\n')
    for target, line, original, mutated in changes.get(os.path.realpath(path), []):
        found = lines[line - 1].count(original)
        if found != 1:
            sys.exit(f'FAIL: {target}:{line} holds the original text {found} times, not once')
        print(f'mutant {target}:{line}')
        print(f'  - {lines[line - 1].strip()}')
        lines[line - 1] = lines[line - 1].replace(original, mutated)
        print(f'  + {lines[line - 1].strip()}')
    open(os.path.join(work, 'rtl', name), 'w').write('\n'.join(lines))
PY

# SYNTHESIS OF THE MUTANT
start=$(date +%s)
if ! RTL_FILES="$(cat "$work/rtl_files.txt")" SYNTH_DIR="$work/synth" \
    gatesyn tools/synth.tcl > "$work/synth/synth.log" 2>&1; then
  tail -20 "$work/synth/synth.log"
  echo "FAIL: synthesis of the mutant" >&2
  exit 2
fi
echo "synthesis: $(( $(date +%s) - start )) s"

# MIDDLE NETLISTS
# A relation file leads the proof through the references of both sides; see tools/README.rst.
if [ -n "$relation" ]; then
  mkdir -p "$work/middles"
  for side in reference rtl; do
    gatesyn ref --top "$DESIGN_TOP" --lib "$STDCELL_SLOW_LIB" --lib "$SRAM_SLOW_LIB" --remove-port scan_out \
      -o "$work/middles/$side.v" $(cat "$work/${side}_files.txt") > "$work/middles/$side.log" 2>&1 \
      || { tail -20 "$work/middles/$side.log"; echo "FAIL: reference of $side" >&2; exit 2; }
  done
  python3 tools/mutant_middles.py --golden "$work/middles/reference.v" --mutant "$work/middles/rtl.v" \
    --relation "$relation" --top "$DESIGN_TOP" --out "$work/hints" || exit 2
  export EQUIV_HINTS="$work/hints"
fi

# PROOF AGAINST THE UNMUTATED RTL
start=$(date +%s)
status=0
RTL_FILES="$(cat "$work/reference_files.txt")" SYNTH_DIR="$work/synth" \
  tools/equiv.sh "$work/equiv" "$work/synth/$DESIGN_TOP.v" > "$work/equiv.log" 2>&1 || status=$?
echo "equivalence: $(( $(date +%s) - start )) s, exit $status"
grep -h "Verdict:" "$work/equiv.log" "$work/equiv/eqcheck.log" 2>/dev/null | tail -1
exit $status
