# ---------------------------------------------------------------------------
# repair.tcl   Port buffers, electrical repair and setup repair
# ---------------------------------------------------------------------------

set stage_input 2_place.def
source $::env(FLOW_DIR)/load.tcl

estimate_parasitics -placement
buffer_ports

source $::env(FLOW_DIR)/port_buffers.tcl
repair_design -max_utilization $repair_max_util

repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util

write_def $build/3_repair.def
