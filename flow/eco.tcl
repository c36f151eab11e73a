# ---------------------------------------------------------------------------
# eco.tcl   Timing repair on the routed layout, rerouting what changed
# ---------------------------------------------------------------------------

# One round for each mode that needs repair on the routed layout: the mode's
# constraints come in FLOW_SDC, and the rounds follow one another.
set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

# Settings of the router's own, from the tools' make include
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
    source $::env(ROUTER_HOOK)
}

# Supply pins of the cells that this stage adds
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

unset_clock_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

set spef_stem $build/${stage}_input
source $::env(FLOW_DIR)/extract.tcl

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set report_stage ${stage}_input
source $::env(FLOW_DIR)/tree_report.tcl

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Placement and pins of every cell and net, to find what the repair touched
proc layout_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [llength [$net getITerms]]
        }
    }
    return [list $cells $nets]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/${stage}.guide

remove_fillers
lassign [layout_state $block] cells_before nets_before

# On extracted wires a narrower hold margin than the tree stage's serves. The
# tree stage's 0.10 ns here padded some 1,800 ends that already met hold.
set routed_hold_margin 0.05

global_route -start_incremental
source $::env(FLOW_DIR)/port_buffers.tcl
repair_design -max_utilization $repair_max_util
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization $repair_max_util

# Only new, resized and moved cells are placed again.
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

# Nets whose pins changed or moved lose their wires and are routed again.
lassign [layout_state $block] cells_after nets_after
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins} {
        dict set touched $name 1
    }
}
set changed 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        incr changed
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

set changes [open $build/${stage}.changes w]
puts $changes [format "cells before %d  after %d  changed or new %d  nets rerouted %d" \
    [dict size $cells_before] [dict size $cells_after] $changed [dict size $touched]]
close $changes

global_route -end_incremental

# ---------------------------------------------------------------------------
# Fill, routing and antennas
# ---------------------------------------------------------------------------

# Plain fill only, because decap cells break the kit's Metal1 spacing rule.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/${stage}.drc -verbose 1

# Nets that break the antenna rules, as the routing stage leaves some and a
# rerouted net can, get bridges or diodes and are routed again.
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

# Nets in a violation that the router left lose their wires and are routed
# again, since a second pass over a few nets finds another way round.
proc violation_nets {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source]} {
                    dict set names [string range $source 4 end] 1
                }
            }
        }
    }
    close $handle
    return [dict keys $names]
}

for {set round 1} {$round <= 3} {incr round} {
    set names {}
    foreach name [violation_nets $build/${stage}.drc] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        break
    }
    puts "reroute round $round: [join $names { }]"
    global_route -start_incremental
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build/${stage}.drc -verbose 1
}

check_antennas -report_file $build/${stage}.antenna

# Extraction drops the router's patches, so the layout is saved first.
write_def $build/${stage}.def

# ---------------------------------------------------------------------------
# Timing after the repair
# ---------------------------------------------------------------------------

set spef_stem $build/${stage}
source $::env(FLOW_DIR)/extract.tcl

set report_stage $stage
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/tree_report.tcl
