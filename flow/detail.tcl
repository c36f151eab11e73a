# ---------------------------------------------------------------------------
# detail.tcl   Detailed placement
# ---------------------------------------------------------------------------

set stage_input 3_repair.def
source $::env(FLOW_DIR)/load.tcl

detailed_placement
optimize_mirroring
check_placement

write_def $build/4_detail.def
