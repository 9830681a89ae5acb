#!/bin/sh
# Usage: tools/equiv.sh WORK_DIR NETLIST
# Proves the layout netlist equal to the RTL in functional mode, with the scan outputs taken off both sides.
set -e
mkdir -p "$1"
work=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$SYNTH_DIR/stages")
rm -rf "$work/in"
mkdir -p "$work/in"

gatesyn ref --top "$DESIGN_TOP" --lib "$STDCELL_SLOW_LIB" --lib "$SRAM_SLOW_LIB" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
rest = re.sub(r'\n\s*output\s*\[8:0\]\s*scan_out\s*;', '', rest, count=1)
rest = re.sub(r'\n\s*assign scan_out\[\d+\] = [^;]*;', '', rest)
# A routed netlist drives the scan outputs from buffers, which are left driving wires of their own.
bits = sorted(set(re.findall(r'\bscan_out\[(\d+)\]', rest)), key=int)
rest = re.sub(r'\bscan_out\[(\d+)\]', r'scan_out_open_\1', rest)
rest = ''.join(f'\n wire scan_out_open_{bit};' for bit in bits) + rest
open(sys.argv[2], 'w').write(head + ';' + rest)
PY
cp -r "$stages" "$work/in/stages"

# EQUIV_HINTS names a folder of further hints, such as the middle netlists of a mutant's proof.
hints="'in/stages'"
if [ -n "${EQUIV_HINTS:-}" ]; then
  cp -r "$EQUIV_HINTS" "$work/in/extra"
  hints="$hints, 'in/extra'"
fi

sed -e "s|TOP|$DESIGN_TOP|g" -e "s|STDCELL_LIB|$STDCELL_SLOW_LIB|" -e "s|SRAM_LIB|$SRAM_SLOW_LIB|" \
    -e "s|THREADS|$EQUIV_THREADS|" -e "s|WALL|$EQUIV_WALL_S|" -e "s|\['in/stages'\]|[$hints]|" \
    tools/equiv.yaml > "$work/job.yaml"

# A unit below the top names its own clocks and resets.
if [ -n "${EQUIV_CLOCKS:-}" ]; then
  clocks=$(printf "'%s', " $EQUIV_CLOCKS)
  sed -i "s|^clock: .*|clock: [${clocks%, }]|" "$work/job.yaml"
fi
if [ -n "${EQUIV_RESETS:-}" ]; then
  resets=$(printf "%s: 0, " $EQUIV_RESETS)
  sed -i "s|^reset: .*|reset: {${resets%, }}|" "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
