#!/usr/bin/env bash
# ============================================================================
# run_bench.sh   Build and run the top-level testbench runs
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/bench/sim}
THREADS=${THREADS:-2}
RUN_ROOT=${RUN_ROOT:-$ROOT}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PERIOD_NS=6.43

cd "$ROOT" || exit 1
mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

# Sources and runs as the design description gives them
DESIGN=${DESIGN:-design.json}
if [ ! -f "$DESIGN" ]; then
  echo "$DESIGN is missing"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ -z "${SOURCES:-}" ]; then
  SOURCES=$(python3 -c 'import json; print(" ".join(json.load(open("'"$DESIGN"'"))["files"]))')
  SOURCES="$SOURCES tests/models/sram_2p_bist_model.sv"
  SOURCES="$SOURCES tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"
  SOURCES="$SOURCES tests/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"
  SOURCES="$SOURCES $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v"
fi
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("'"$DESIGN"'"))["bench"]["plusargs"]))')
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "$DESIGN lists no bench run"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -j "$THREADS" --top-module rhone_ldpc_tb --Mdir "$BUILD" -o rhone_ldpc_tb \
  $SOURCES tb/rhone_ldpc_tb.sv > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$BUILD/build.log"
  echo "build failed, see $BUILD/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs, from the project root, with the clock period last
passed=0
failed=0
total=0
for entry in "${RUNS[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$entry" | sed 's/.*+test=\([^ ]*\).*/\1/')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  (cd "$RUN_ROOT" && timeout 300 "$BUILD/rhone_ldpc_tb" $entry +period_ns=$PERIOD_NS) > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v "^- " "$log" | tail -1)
  figures=$(grep "^FIGURE" "$log" | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-28s %6.1f s  %s\n" "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf "FAIL  %-28s %6.1f s  %s\n" "$name" "$seconds" "$figures"
    grep -m 5 "ERROR\|%Error\|BENCH FAIL" "$log" | sed 's/^/      /'
  fi
done
printf "runs together %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
