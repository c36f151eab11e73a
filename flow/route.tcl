# ---------------------------------------------------------------------------
# route.tcl   Global routing on Metal2 to Metal5
# ---------------------------------------------------------------------------

set stage_input 5_scan.def
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/6_route.guide \
    -congestion_report_file $build/6_congestion.rpt

report_wire_length -summary -global_route > $build/routed.wire

estimate_parasitics -global_routing
set report_stage routed
source $::env(FLOW_DIR)/report.tcl

write_def $build/6_route.def
write_verilog $build/6_route.v
