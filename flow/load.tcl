# ---------------------------------------------------------------------------
# load.tcl   Read a saved stage with its constraints
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
set build $::env(FLOW_BUILD)
source $build/floorplan_data.tcl

read_def $build/$stage_input
set block [ord::get_db_block]

foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use

# The clock tree will reach the macros' clock pins ahead of the registers to
# give the read path room and the write path its hold time. Until the tree is
# built the ideal clock carries that offset.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set_clock_latency $macro_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
