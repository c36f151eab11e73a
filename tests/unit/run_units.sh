#!/usr/bin/env bash
# ============================================================================
# run_units.sh   Run the control units' benches in the four-state simulator
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/units}
THREADS=${THREADS:-2}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

cd "$ROOT" || exit 1
mkdir -p "$BUILD"

# Sources of the design and the kit's models
FILES=$BUILD/files.f
{
  echo +define+FUNCTIONAL
  printf "%s\n" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
} > "$FILES" || { echo "design.json unread"; echo "0 passed, 1 failed"; exit 1; }

# bench, then its parameter overrides
RUNS=(
  "tap_bist_tb"
  "ring_tb"
  "out_tb"
  "tap_top_tb"
  "tap_top_tb -G NUM_ENGINES=1"
  "clock_stop_tb"
)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

passed=0
failed=0
for entry in "${RUNS[@]}"; do
  read -r bench options <<< "$entry"
  name=$(echo "$entry" | tr ' =' '__')
  log=$BUILD/$name.log
  start=$SECONDS
  # A failed check ends its bench with $error, which sets the exit status
  # shellcheck disable=SC2086
  if tools/four_state_sim.sh --threads "$THREADS" -f "$FILES" "tests/unit/$bench.sv" \
       --top "$bench" $options > "$log" 2>&1; then
    echo "ok    $entry ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $entry ($((SECONDS - start)) s), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
