#!/usr/bin/env bash
# =============================================================================
# equiv.sh
# eqcheck of a layout netlist against the RTL
# =============================================================================
#
# tools/equiv.sh WORK_FOLDER NETLIST STAGES_FOLDER SRAM_LIBERTY RTL_FILE...
# Exits 0 only when eqcheck proves the two equivalent.

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: tools/equiv.sh WORK_FOLDER NETLIST STAGES_FOLDER SRAM_LIBERTY RTL_FILE..." >&2
  exit 1
fi

work_folder=$1
netlist=$2
stages=$3
sram_liberty=$4
shift 4
sources=("$@")

top=fsync
cell_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

for input in "$netlist" "$sram_liberty" "$cell_liberty" "${sources[@]}"; do
  [ -f "$input" ] || { echo "equiv: FAIL, $input is missing"; exit 1; }
done
[ -f "$stages/hints.lec" ] || { echo "equiv: FAIL, $stages holds no synthesis stages"; exit 1; }

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its own working
# folder, so it runs in the physical path with its inputs one folder below.
mkdir -p "$work_folder"
work=$(cd "$work_folder" && pwd -P)
inputs=$work/inputs
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$inputs"

cp "$sram_liberty" "$inputs/sram.lib"
cp -r "$stages" "$inputs/stages"
cell_liberty=$(realpath "$cell_liberty")

# Reference without the scan outputs
gatesyn ref --top $top --lib "$cell_liberty" --lib "$inputs/sram.lib" \
  --remove-port scan_out -o "$inputs/reference.v" --findings "$inputs/findings.txt" \
  "${sources[@]}" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; echo "equiv: FAIL, no reference"; exit 1; }

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$inputs/netlist.v" << 'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header, count_port = re.subn(r",\s*scan_out\s*$", "", text[:header_end])
body, count_direction = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2",
                                text[header_end:], count=1, flags=re.M)
if count_port != 1 or count_direction != 1:
    sys.exit("equiv: FAIL, scan_out not found in the port list and declarations of " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
EOF

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# The reference holds x where the RTL reads past the end of a word (see the
# findings), so golden_x is dont_care. The pulse and crossing rule is off for
# the two clocks, and the sign-off crossing check covers what it would see.
budget_seconds=300

cat > "$work/job.yaml" << EOF
input_paths: ['inputs/reference.v', 'inputs/netlist.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['$cell_liberty', 'inputs/sram.lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, hclk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/stages']
threads: 4
budget_wall_s: $budget_seconds
report_json: report.json
log_file: eqcheck.log
EOF

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

start=$SECONDS
status=0
(cd "$work" && timeout --kill-after=30 $((budget_seconds + 60)) eqcheck --config job.yaml) \
  > "$work/eqcheck.out" 2>&1 || status=$?
seconds=$((SECONDS - start))

verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 || true)
echo "${verdict:-no verdict}"

case $status in
  0) meaning="equivalent" ;;
  1) meaning="not equivalent" ;;
  2) meaning="no answer" ;;
  3) meaning="netlist refused" ;;
  4) meaning="job, library or reference refused" ;;
  124|137) meaning="stopped after $((budget_seconds + 60)) s" ;;
  *) meaning="eqcheck did not run" ;;
esac

if [ $status -eq 0 ] && [[ $verdict == "Verdict: EQUIVALENT"* ]]; then
  echo "equiv: PASS, $netlist equivalent to the RTL in $seconds s"
else
  tail -20 "$work/eqcheck.out"
  echo "equiv: FAIL, $meaning (exit $status) in $seconds s, log in $work/eqcheck.out"
  exit 1
fi
