# ---------------------------------------------------------------------------
# droute.tcl   Global and detailed routing, antennas and fill
# ---------------------------------------------------------------------------

set stage_input 7_cts.def
source $::env(FLOW_DIR)/load.tcl

# Settings of the router's own, from the tools' make include
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
    source $::env(ROUTER_HOOK)
}

# Supply pins of the cells that this stage adds
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The built tree now carries the macros' lead.
unset_clock_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/8_droute.guide \
    -congestion_report_file $build/8_congestion.rpt

# Port budgets follow the registers' mean clock arrival on the built tree.
estimate_parasitics -global_routing
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The tree stage times each net as drawn straight across the flat macros,
# which no vertical signal layer crosses. The global routes go round them,
# so setup is repaired again on those routes before the detailed route.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max

# ---------------------------------------------------------------------------
# Antennas and fill
# ---------------------------------------------------------------------------

# Diodes go in on the global routes, where the margin leaves room for the
# detailed wires' detours.
set antenna_diode  sg13g2_antennanp
set antenna_margin 30

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get
# plain fill only, ahead of the detailed route.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/8_droute.drc -verbose 1

# The detailed wires are longer than their global routes, so some nets break
# the antenna rules again here. The ECO stage mends them: a route after
# repair_antennas took 12 minutes in this session and left three of them,
# against 41 seconds and none from a fresh read of the saved layout.
check_antennas -report_file $build/8_droute.antenna
report_wire_length -summary -detailed_route > $build/8_droute.wire

# Extraction drops the router's patches, so the layout is saved first.
write_def $build/8_droute.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

set spef_stem $build/8_droute
source $::env(FLOW_DIR)/extract.tcl

set report_stage 8_droute
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/tree_report.tcl
