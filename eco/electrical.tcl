# ---------------------------------------------------------------------------
# electrical.tcl   Slew and capacitance repair with margin, on extracted wires
# ---------------------------------------------------------------------------

# The routing of the ECO lengthens some nets by a few percent, and the timing
# rounds repair slew and capacitance to the limits exactly, so a net can end
# just over a limit in the sign-off's own extraction (the TAP's dr_shift[7]
# at 303 fF against 300, a macro address pin at 0.599 ns against 0.595). This
# round upsizes the clock leaf drivers that clock_leaves.tcl lists, repairs to
# 10% inside every limit and routes what it changed.
set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
    source $::env(ROUTER_HOOK)
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

unset_clock_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]

set spef_stem $build/${stage}_input
source $::env(FLOW_DIR)/extract.tcl

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set electrical_margin 10

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

proc cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return $cells
}

proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [llength [$net getITerms]]
        }
    }
    return $nets
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/${stage}.guide

remove_fillers
set cells_before [cell_state $block]
set nets_before [net_pins $block]

global_route -start_incremental

# Clock leaf drivers that the typical corner's slew needs larger
set swaps [open $::env(ECO_SWAPS)]
foreach line [split [read $swaps] "\n"] {
    if {[llength $line] == 2} {
        lassign $line name master
        replace_cell [get_cells $name] $master
    } elseif {[llength $line]} {
        error "electrical: unread swap '$line'"
    }
}
close $swaps

repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin \
    -max_utilization $repair_max_util

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement

set cells_after [cell_state $block]
set nets_after [net_pins $block]
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins} {
        dict set touched $name 1
    }
}
set changed {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend changed $name
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set changes [open $build/${stage}.changes w]
foreach name $changed {
    if {[dict exists $cells_before $name]} {
        puts $changes "moved: $name"
    }
}
puts $changes [format "cells before %d  after %d  changed or new %d  nets rerouted %d" \
    [dict size $cells_before] [dict size $cells_after] [llength $changed] [dict size $touched]]
close $changes

# ---------------------------------------------------------------------------
# Fill, routing and antennas
# ---------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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

write_def $build/${stage}.def
