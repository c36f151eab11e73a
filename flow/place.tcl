# ---------------------------------------------------------------------------
# place.tcl   Timing-driven global placement
# ---------------------------------------------------------------------------

set stage_input 1_floorplan.def
source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -density $place_density

write_def $build/2_place.def
