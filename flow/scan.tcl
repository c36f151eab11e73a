# ---------------------------------------------------------------------------
# scan.tcl   Scan chains stitched in placement order
# ---------------------------------------------------------------------------

set stage_input 4_detail.def
source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/scan_stitch.tcl

# Long scan links and the port nets get buffers, and the new cells are
# legalized where the stitching put them.
estimate_parasitics -placement
repair_design -max_utilization $repair_max_util
detailed_placement
check_placement

estimate_parasitics -placement
set report_stage placed
source $::env(FLOW_DIR)/report.tcl

write_def $build/5_scan.def
