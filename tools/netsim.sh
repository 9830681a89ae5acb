#!/bin/sh
# Usage: tools/netsim.sh scan|xcheck NETLIST WORK_DIR
# Runs a netlist testbench of tests/netlist on the kit's cell and SRAM models and passes only on its PASS line.
set -e
mode=$1
netlist=$2
work=$3
threads=${NETSIM_THREADS:-4}
time_limit=${NETSIM_TIME_LIMIT:-900}

case "$mode" in
  scan) bench=tests/netlist/scan_shift_tb.sv; top=scan_shift_tb ;;
  xcheck) bench=tests/netlist/reset_x_tb.sv; top=reset_x_tb ;;
  *) echo "netsim.sh: mode is scan or xcheck, not '$mode'" >&2; exit 2 ;;
esac

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$bench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "FAIL $mode: missing $file"; exit 1; }
done
command -v poppy > /dev/null || { echo "FAIL $mode: the simulator poppy is not on PATH"; exit 1; }
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")

# CELL MODELS
# Flop and latch outputs change 0.1 ns after the edge in a run-time copy of the models, so that no flop
# on a deeper clock branch (clock gate, clock tree) can take its neighbour's new value at a zero-delay edge.
sed -e 's/^\([ \t]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([ \t]*\)not (Q_N, int_fwire_IQ);/\1not #0.1 (Q_N, int_fwire_IQ);/' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #0.1 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_q_delay.v" || true)
[ "$delayed" -gt 0 ] || { echo "FAIL $mode: no flop output found to delay in the cell models"; exit 1; }

# FILE LIST
{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  echo "$cells/sg13g2_udp.v"
  echo "$work/sg13g2_stdcell_q_delay.v"
  for macro in $(sed -n 's/^[ \t]*\(RM_IHPSG13_[A-Za-z0-9_]*\)[ \t].*/\1/p' "$netlist" | sort -u); do
    [ -f "$srams/$macro.v" ] || { echo "FAIL $mode: no model of $macro" >&2; exit 1; }
    echo "$srams/$macro.v"
    for core in $(sed -n 's/^[ \t]*\(SRAM_[A-Za-z0-9_]*\)[ \t#(].*/\1/p' "$srams/$macro.v" | sort -u); do
      grep -l "^module $core\b" "$srams"/*core_behavioral*.v | head -1
    done
  done | sort -u
  echo "$netlist"
  realpath "$bench"
} > "$work/files.f"

# RUN
scan_flops=$(grep -cE '^[[:space:]]*sg13g2_sdf[a-z0-9_]+[[:space:]]' "$netlist" || true)
echo "$mode: $netlist, $scan_flops scan flops, $delayed flop and latch models delayed"
start=$(date +%s)
status=0
timeout "$time_limit" poppy sim -f "$work/files.f" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
  +scan_flops="$scan_flops" > "$work/sim.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

grep -E '^(chain |scan flops|clk outputs|ring_clk outputs|rst_n low|PASS|FAIL)' "$work/sim.log" || true
echo "$mode: simulator exit $status after $elapsed s, log $work/sim.log"
[ "$status" -eq 124 ] && echo "FAIL $mode: the simulation ran past $time_limit s"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$work/sim.log" || grep -q '^FAIL' "$work/sim.log"; then
  [ "$status" -eq 0 ] || grep -E 'error' "$work/sim.log" | grep -v '^FAIL' | head -5
  exit 1
fi
