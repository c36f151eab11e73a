#!/usr/bin/env bash
# ============================================================================
# equiv.sh   Proof of a netlist against the RTL of rhone_ldpc
# ============================================================================
# Usage: equiv.sh WORK_DIR NETLIST STAGES_DIR 'NAME=VALUE ...' SOURCES...
# Exits with eqcheck's code, so only a proof passes (0). Seen to fail on a copy
# of the netlist with one nor2 cell made a nand2: no proof, exit 2.
set -euo pipefail

work=$1
netlist=$2
stages=$3
parameters=()
for parameter in $4; do
  parameters+=(-G "$parameter")
done
shift 4

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work"
real=$(realpath "$work")
rm -rf "$real/in"
mkdir -p "$real/in"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top rhone_ldpc "${parameters[@]}" \
  --lib "$cells" --lib "${macros[0]}" --lib "${macros[1]}" \
  --remove-port scan_out --findings "$real/in/ref.found" \
  -o "$real/in/ref.v" "$@" > "$real/ref.log" 2>&1 \
  || { tail -20 "$real/ref.log"; exit 4; }

python3 tools/strip_ports.py "$netlist" rhone_ldpc scan_out > "$real/in/net.v"
cp -r "$stages" "$real/in/st"
cp "$cells" "$real/in/cells.lib"
cp "${macros[0]}" "$real/in/macro_256x32.lib"
cp "${macros[1]}" "$real/in/macro_256x16.lib"

# The netlist must agree whatever value an x of the RTL takes, which is the
# stronger claim; the reference's findings name where the RTL has one.
grep -E '^(x|undriven|full_case|parallel_case) ' "$real/in/ref.found" \
  | sed 's/^/unknown value in the RTL: /' || true

cat > "$real/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rhone_ldpc'
verilog_design2_top: 'rhone_ldpc'
liberty_files: ['in/cells.lib', 'in/macro_256x32.lib', 'in/macro_256x16.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk', 'tck']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0, trst_n: 0}
reset_cycles: 4
hints: ['in/st']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
EOF

cd "$real"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence exit code $status"
exit $status
