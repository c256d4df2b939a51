#!/bin/bash
# =============================================================================
# xcheck.sh
# Four-state reset check runs in poppy
# =============================================================================
#
# Usage: tools/xcheck.sh OUTPUT_FOLDER RTL_FILE...
# XCHECK_BENCH names another bench file (the version 2 copy).

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BENCH=${XCHECK_BENCH:-$ROOT/tb/fsync_xcheck_tb.sv}
SRAM_MODEL=$ROOT/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RUN_SECONDS=${XCHECK_SECONDS:-900}
RUNS=(
  "+start=cold +order=core_first"
  "+start=cold +order=bus_first"
  "+start=warm +order=core_first"
  "+start=warm +order=bus_first"
)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if [ $# -lt 2 ]; then
  echo "xcheck: usage: $0 OUTPUT_FOLDER RTL_FILE..." >&2
  exit 2
fi
output=$1
shift

missing=0
for file in "$@" $BENCH $SRAM_MODEL $CELL_MODELS/primitives.v $CELL_MODELS/sky130_fd_sc_hd.v; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL: missing file $file"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1
command -v poppy > /dev/null || { echo "xcheck: FAIL: poppy is not installed"; exit 1; }

mkdir -p "$output"

# -----------------------------------------------------------------------------
# Runs, side by side
# -----------------------------------------------------------------------------

# The kit's models give the clock gate cell its function; -v keeps them
# from becoming tops.
started=$(date +%s)
pids=()
for index in "${!RUNS[@]}"; do
  log=$output/run$index.log
  timeout $RUN_SECONDS poppy sim --threads 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
    -v $CELL_MODELS/primitives.v -v $CELL_MODELS/sky130_fd_sc_hd.v \
    $SRAM_MODEL "$@" $BENCH --top fsync_xcheck_tb ${RUNS[$index]} > "$log" 2>&1 &
  pids+=($!)
done

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

failed=0
for index in "${!RUNS[@]}"; do
  log=$output/run$index.log
  wait ${pids[$index]}
  status=$?
  summary=$(grep -m 1 '^SUMMARY' "$log")
  if [ $status -eq 0 ] && grep -qx 'XCHECK PASS' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
    echo "pass  ${RUNS[$index]}  ${summary#SUMMARY }"
  else
    failed=$((failed + 1))
    if [ $status -eq 124 ]; then
      reason="timed out after $RUN_SECONDS s"
    elif [ -z "$summary" ]; then
      reason="no summary, exit $status"
    else
      reason="exit $status, ${summary#SUMMARY }"
    fi
    echo "FAIL  ${RUNS[$index]}  $reason  ($log)"
    grep -m 10 -E 'XCHECK FAIL|error' "$log" | sed 's/^/      /'
  fi
done

echo "xcheck: ${#RUNS[@]} runs, $failed failed, $(( $(date +%s) - started )) s"
[ $failed -eq 0 ]
