#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh   Four-state simulator hook for gate-level benches
# ============================================================================
set -u

if [ $# -lt 3 ]; then
  echo "usage: netlist_sim.sh FILE_LIST TOP THREADS [PLUSARGS...]" >&2
  exit 2
fi
files=$1
top=$2
threads=$3
shift 3

# The cell models' specify blocks hold only zero delays, so a clock edge and
# the data that it launches fall in one time step, where the SRAM models'
# hold checks would fire at every edge. Specify paths and checks are left
# out, which also drops the SRAM models' 1 ns read delay.
exec "$(dirname "$0")/four_state_sim.sh" -f "$files" --top "$top" --threads "$threads" \
  -nospecify "$@"
