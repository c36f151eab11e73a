#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh   Four-state simulator hook for the unit benches
# ============================================================================
exec poppy sim "$@"
