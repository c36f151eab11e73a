#!/usr/bin/env bash
# ============================================================================
# run_engine.sh   Build and run the engine unit testbench
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/engine/sim}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
THREADS=${THREADS:-3}

cd "$ROOT" || exit 1
mkdir -p "$BUILD"

# build FOLDER PACKAGE: one simulator per schedule package
build() {
  local folder=$1
  local package=$2
  mkdir -p "$folder"
  verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module engine_tb --Mdir "$folder" -o engine_tb \
    rtl/rhone_pkg.sv \
    "$package" \
    rtl/clock_gate.sv \
    rtl/mbist_collar.sv \
    rtl/sram_2p_256x32.sv \
    rtl/ldpc_rotator.sv \
    rtl/ldpc_lane.sv \
    rtl/ldpc_unload.sv \
    rtl/ldpc_engine.sv \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$CELLS/sg13g2_stdcell.v" \
    "$CELLS/sg13g2_udp.v" \
    tests/unit/engine_tb.sv > "$folder/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$folder/build.log"
    echo "build failed in $folder"
    echo "0 passed, 1 failed"
    exit 1
  fi
}

build "$BUILD" rtl/ldpc_code_pkg.sv

# The same codes in natural layer order, where neighbouring layers share a
# column, with vectors from the reference model
HAZARD=$BUILD/hazard
mkdir -p "$HAZARD"
if ! python3 tests/unit/gen_engine_hazard.py "$HAZARD" > "$HAZARD/generate.log" 2>&1; then
  cat "$HAZARD/generate.log"
  echo "hazard vectors failed"
  echo "0 passed, 1 failed"
  exit 1
fi
build "$HAZARD" "$HAZARD/ldpc_code_pkg.sv"

passed=0
failed=0

# run NAME EXPECT ARGS...: EXPECT is pass, or fail for a run that must be caught
run() {
  local name=$1
  local expect=$2
  shift 2
  local log="$BUILD/$name.log"
  timeout 600 $SIMULATOR "$@" > "$log" 2>&1
  local verdict=fail
  if grep -q "^ENGINE PASS" "$log" && ! grep -q "ENGINE FAIL" "$log"; then
    verdict=pass
  fi
  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1))
    echo "ok    $name ($verdict as expected)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($verdict, expected $expect)"
    grep -m 5 -E "Error|error|FAIL" "$log"
  fi
  grep -E "^FIGURE|^read to write|^write to read|^read stalls" "$log" | sed 's/^/      /'
}

SIMULATOR=$BUILD/engine_tb

# Built-in cases
run zero           pass +case=zero
run zero_stall     pass +case=zero +ready=40 +load_gap=3 +seed=5
run budget         pass +case=budget

# Model vectors
shopt -s nullglob
cases=(tests/cases/eng_*.in)
if [ ${#cases[@]} -eq 0 ]; then
  echo "FAIL  no tests/cases/eng_*.in"
  failed=$((failed + 1))
fi
for file in "${cases[@]}"; do
  name=$(basename "$file" .in)
  name=${name#eng_}
  run "$name" pass "+case=$name"
done
if [ ${#cases[@]} -gt 0 ]; then
  first=$(basename "${cases[0]}" .in)
  first=${first#eng_}
  run "${first}_stall" pass "+case=$first" +ready=30 +load_gap=17 +seed=9
fi

# Mid-decoding clear and reset, then the whole case again
run zero_clear      pass +case=zero +interrupt=clear
run zero_reset      pass +case=zero +interrupt=reset

# Column hazards
SIMULATOR=$HAZARD/engine_tb
run hazard          pass +case=hazard "+in=$HAZARD/eng_hazard.in" "+out=$HAZARD/eng_hazard.out" +expect_hazard=1
run hazard_stall    pass +case=hazard "+in=$HAZARD/eng_hazard.in" "+out=$HAZARD/eng_hazard.out" +expect_hazard=1 +ready=50 +load_gap=1 +seed=3
SIMULATOR=$BUILD/engine_tb

# Four-state runs
FILES=$BUILD/files.f
printf "%s\n" +define+FUNCTIONAL rtl/rhone_pkg.sv rtl/ldpc_code_pkg.sv rtl/clock_gate.sv rtl/mbist_collar.sv \
  rtl/sram_2p_256x32.sv rtl/ldpc_rotator.sv rtl/ldpc_lane.sv rtl/ldpc_unload.sv rtl/ldpc_engine.sv \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
  tests/unit/engine_tb.sv > "$FILES"
sed "s|^rtl/ldpc_code_pkg.sv$|$HAZARD/ldpc_code_pkg.sv|" "$FILES" > "$HAZARD/files.f"
SIMULATOR="tools/four_state_sim.sh --threads $THREADS --top engine_tb -f $FILES"
run four_state_clear  pass +case=zero +interrupt=reset +ready=40 +load_gap=3
SIMULATOR="tools/four_state_sim.sh --threads $THREADS --top engine_tb -f $HAZARD/files.f"
run four_state_hazard pass +case=hazard "+in=$HAZARD/eng_hazard.in" "+out=$HAZARD/eng_hazard.out" +expect_hazard=1
SIMULATOR=$BUILD/engine_tb

# The checks must catch a wrong expectation, in a data word and in a status word
run zero_bad_word   fail +case=zero +corrupt=3
run zero_bad_status fail +case=zero +corrupt=24
run no_hazard       fail +case=zero +expect_hazard=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
