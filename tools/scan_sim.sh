#!/bin/bash
# =============================================================================
# scan_sim.sh
# Scan shift simulation of the placed netlist in poppy
# =============================================================================
#
# Usage: tools/scan_sim.sh OUTPUT_FOLDER NETLIST CHAIN_FILE

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BENCH=$ROOT/tb/fsync_scan_tb.sv
SRAM_MODEL=$ROOT/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RUN_SECONDS=${SCAN_SIM_SECONDS:-1800}
THREADS=${SCAN_SIM_THREADS:-4}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if [ $# -ne 3 ]; then
  echo "scan-sim: usage: $0 OUTPUT_FOLDER NETLIST CHAIN_FILE" >&2
  exit 2
fi
output=$1
netlist=$2
chains=$3

missing=0
for file in "$netlist" "$chains" $BENCH $SRAM_MODEL $CELL_MODELS/primitives.v $CELL_MODELS/sky130_fd_sc_hd.v; do
  if [ ! -f "$file" ]; then
    echo "scan-sim: FAIL: missing file $file"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
command -v poppy > /dev/null || { echo "scan-sim: FAIL: poppy is not installed"; exit 1; }

mkdir -p "$output"
log=$output/scan_sim.log

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# UNIT_DELAY=#1 gives the flops of the kit's models a 1 ns clock-to-output
# while gates stay at zero delay, so that no flop behind clock buffers or a
# clock gate can take its neighbour's new value in the same time step.
started=$(date +%s)
timeout $RUN_SECONDS poppy sim --threads $THREADS -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' \
  -v $CELL_MODELS/primitives.v -v $CELL_MODELS/sky130_fd_sc_hd.v \
  $SRAM_MODEL "$netlist" $BENCH --top fsync_scan_tb +chains="$chains" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - started ))

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

grep -E '^(chain [0-9]|scan_mode low|shift:|SCAN FAIL)' "$log"
if [ $status -eq 0 ] && grep -qx 'SCAN PASS' "$log" && ! grep -q 'SCAN FAIL' "$log"; then
  echo "scan-sim: pass, $netlist against $chains, $seconds s"
  exit 0
fi
if [ $status -eq 124 ]; then
  echo "scan-sim: FAIL: timed out after $RUN_SECONDS s ($log)"
elif ! grep -q '^SUMMARY' "$log"; then
  echo "scan-sim: FAIL: simulator exit $status before the verdict ($log)"
  grep -m 10 -iE 'error' "$log" | sed 's/^/      /'
else
  echo "scan-sim: FAIL: exit $status, $seconds s ($log)"
fi
exit 1
