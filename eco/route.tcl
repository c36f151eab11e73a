# ---------------------------------------------------------------------------
# route.tcl   Routing of the nets that the ECO stages changed
# ---------------------------------------------------------------------------

# The stages before this one leave changed nets without wires, and new
# cells may sit under wires of other nets. The router routes the first and
# mends the second, so that the timing rounds start from a clean layout.
set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
    source $::env(ROUTER_HOOK)
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "nets without wires: $unrouted"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/${stage}.guide

# Plain fill only, because decap cells break the kit's Metal1 spacing rule.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
filler_placement $fill_cells
global_connect
check_placement

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/${stage}.drc -verbose 1

set antenna_diode  sg13g2_antennanp
set antenna_margin 30
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build/${stage}.drc -verbose 1
}
check_antennas -report_file $build/${stage}.antenna

set changes [open $build/${stage}.changes w]
puts $changes "nets without wires before routing: $unrouted"
close $changes

write_def $build/${stage}.def
