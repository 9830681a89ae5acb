#!/bin/sh
# Usage: tools/power_sim.sh NETLIST DESIGN_JSON WORK_DIR
# Runs the bench's workload run on a netlist, in four states, with the kit's cell and SRAM models, and dumps
# every SRAM macro's pins and the bench's window flag to WORK_DIR/banks.vcd. Passes only on BENCH PASS.
set -e
netlist=$1
design=$2
work=$3
threads=${POWER_SIM_THREADS:-4}
time_limit=${POWER_SIM_TIME_LIMIT:-1800}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$design" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "FAIL power sim: missing $file"; exit 1; }
done
command -v poppy > /dev/null || { echo "FAIL power sim: the simulator poppy is not on PATH"; exit 1; }
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")

# BENCH, RUN AND PERIOD
python3 - "$design" > "$work/bench.env" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
runs = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()]
if len(runs) != 1:
    sys.exit("design description has %d workload runs" % len(runs))
print("bench_top='%s'" % design["bench"]["top"])
print("bench_files='%s'" % " ".join(design["bench"]["files"]))
print("plusargs='%s +period_ns=%s'" % (runs[0], design["clocks"][0]["period_ns"]))
EOF
. "$work/bench.env"

# CELL MODELS
# The same run-time copy as tools/netsim.sh: flop and latch outputs change 0.1 ns after the edge.
sed -e 's/^\([ \t]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([ \t]*\)not (Q_N, int_fwire_IQ);/\1not #0.1 (Q_N, int_fwire_IQ);/' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_q_delay.v" || { echo "FAIL power sim: no flop output found to delay"; exit 1; }

# DUMP MODULE
instances=$(sed -n 's/^[ \t]*RM_IHPSG13_[A-Za-z0-9_]*[ \t]\+\(\\[^ ]*\|[A-Za-z_][A-Za-z0-9_.]*\)[ \t].*/\1/p' "$netlist")
[ -n "$instances" ] || { echo "FAIL power sim: no SRAM macro in $netlist"; exit 1; }
{
  echo "module power_dump;"
  echo "  initial begin"
  echo "    \$dumpfile(\"$work/banks.vcd\");"
  echo "    \$dumpvars(0, $bench_top.window_on);"
  for instance in $instances; do
    echo "    \$dumpvars(1, $bench_top.dut.$instance );"
  done
  echo "  end"
  echo "endmodule"
} > "$work/power_dump.sv"

# FILE LIST
{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  echo "$cells/sg13g2_udp.v"
  echo "$work/sg13g2_stdcell_q_delay.v"
  for macro in $(sed -n 's/^[ \t]*\(RM_IHPSG13_[A-Za-z0-9_]*\)[ \t].*/\1/p' "$netlist" | sort -u); do
    [ -f "$srams/$macro.v" ] || { echo "FAIL power sim: no model of $macro" >&2; exit 1; }
    echo "$srams/$macro.v"
    for core in $(sed -n 's/^[ \t]*\(SRAM_[A-Za-z0-9_]*\)[ \t#(].*/\1/p' "$srams/$macro.v" | sort -u); do
      grep -l "^module $core\b" "$srams"/*core_behavioral*.v | head -1
    done
  done | sort -u
  echo "$netlist"
  for file in $bench_files; do realpath "$file"; done
  echo "$work/power_dump.sv"
} > "$work/files.f"

# RUN
echo "power sim: $netlist, $(echo $instances | wc -w) macros, $plusargs"
start=$(date +%s)
status=0
timeout "$time_limit" poppy sim -f "$work/files.f" --top "$bench_top" --top power_dump --seed 1 \
  --threads "$threads" --build-threads "$threads" $plusargs > "$work/sim.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

grep -E '^(case |FIGURE |accesses:|BENCH )' "$work/sim.log" || true
echo "power sim: simulator exit $status after $elapsed s, log $work/sim.log"
[ "$status" -eq 124 ] && echo "FAIL power sim: the simulation ran past $time_limit s"
if [ "$status" -ne 0 ] || [ "$(tail -n 20 "$work/sim.log" | grep -c '^BENCH PASS')" -ne 1 ] \
   || grep -q 'BENCH FAIL' "$work/sim.log" || [ ! -s "$work/banks.vcd" ]; then
  echo "FAIL power sim: no BENCH PASS or no dump"
  exit 1
fi
