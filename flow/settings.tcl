# ---------------------------------------------------------------------------
# settings.tcl   Libraries and stage settings of the layout flow
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set sram      $::env(SRAM_DIR)
set site      CoreSite
set top       rhone_ldpc

set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef]

set liberty(slow) [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]

# Probe cells draw on every layer, and the clock gates stay as instantiated.
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set signal_layers Metal2-Metal5
set clock_layers  Metal2-Metal5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density     0.72
set macro_latency     -0.75
set repair_max_util   85
# Repair aims above zero, so that the routed-stage check keeps clear of the
# changes that a new netlist or chain order brings.
set setup_margin      0.05

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

set layer_adjustment {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
