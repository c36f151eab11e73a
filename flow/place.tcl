# ---------------------------------------------------------------------------
# place.tcl   Timing-driven global placement
# ---------------------------------------------------------------------------

set stage_input 1_floorplan.def
source $::env(FLOW_DIR)/load.tcl

# The channels' density limits hold for global placement alone and are
# taken away after it, because the legalizer treats every blockage as full.
set limit_blockages {}
foreach {box density} $density_limits {
    lappend limit_blockages [create_blockage -region $box -max_density $density]
}
global_placement -timing_driven -density $place_density
foreach blockage $limit_blockages {
    odb::dbBlockage_destroy $blockage
}

write_def $build/2_place.def
