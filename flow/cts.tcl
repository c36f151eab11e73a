# ---------------------------------------------------------------------------
# cts.tcl   Clock trees, early macro tap and timing repair
# ---------------------------------------------------------------------------

set stage_input 6_route.def
source $::env(FLOW_DIR)/load.tcl

# Settings of the router's own, from the tools' make include
set tree_options {}
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
    source $::env(ROUTER_HOOK)
}

# Supply pins of the cells that this stage adds
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------

# The macros get a tree of their own that leads the registers' tree, so their
# clock pins leave the clock net while the register trees are built. The
# ideal offset of the placement stages goes with them.
set macro_clock_pins [get_pins -of_objects $macros -filter "direction == input && is_clock"]
unset_clock_latency $macro_clock_pins

set clock_net [[$block findBTerm clk] getNet]
set macro_clock_terms {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_clock_terms $term
    }
}
foreach term $macro_clock_terms {
    $term disconnect
}

# The kit's fanout limit of 8 holds on clock nets too.
set tree_cells   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root    sg13g2_buf_16
set tree_fanout  8

clock_tree_synthesis -buf_list $tree_cells -root_buf $tree_root \
    -sink_clustering_size $tree_fanout {*}$tree_options

# ---------------------------------------------------------------------------
# Macro tree
# ---------------------------------------------------------------------------

foreach term $macro_clock_terms {
    $term connect $clock_net
}
insert_buffer -buffer_cell $tree_root -load_pins $macro_clock_pins \
    -buffer_name macro_clock_root -net_name macro_clock
set macro_root [get_cells macro_clock_root*]
set macro_net  [get_nets -of_objects [get_pins -of_objects $macro_root -filter "direction == output"]]

clock_tree_synthesis -clk_nets [get_full_name $macro_net] -buf_list $tree_cells \
    -root_buf $tree_root -sink_clustering_size $tree_fanout {*}$tree_options

detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
set report_stage 7_tree
source $::env(FLOW_DIR)/tree_report.tcl

# ---------------------------------------------------------------------------
# Early tap and ring tree
# ---------------------------------------------------------------------------

# Buffers go one at a time ahead of a tree's root until the gap that the
# command measures at the slow corner is within half the last buffer's delay.
proc delay_tree {insert_options cell name gap_command} {
    set count 0
    set step  0.1
    set gap   [{*}$gap_command]
    while {$gap > $step / 2 && $count < 40} {
        insert_buffer -buffer_cell $cell {*}$insert_options -buffer_name $name -net_name $name
        incr count
        estimate_parasitics -placement
        set last $gap
        set gap  [{*}$gap_command]
        set step [expr {max($last - $gap, 0.01)}]
    }
    puts [format "%s: %d buffers, %.3f ns left at the slow corner" $name $count $gap]
    return $gap
}

# The macros' mean clock arrival leads the registers' by the planned amount
# at the slow corner. The write hold into the macros and the read path out
# of them both want that lead.
set macro_lead [expr {-$macro_latency}]
proc macro_lead_excess {lead} {
    expr {[lindex [macro_clock_lead slow] 0] - $lead}
}
set excess [delay_tree \
    [list -load_pins [get_pins -of_objects $macro_root -filter "direction == input"]] \
    sg13g2_buf_2 macro_clock_delay [list macro_lead_excess $macro_lead]]
if {$excess < -0.1} {
    puts "Warning: the macro tree alone is slower than the planned lead allows"
}

# Scan shift runs ring_clk and clk in phase as one clock, so the ring's tree
# waits for the core's. Its registers and lockup latches then meet hold
# against the core's flops on both sides of every crossing.
proc ring_clock_lag {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}
}
delay_tree [list -net [get_nets -of_objects [get_ports ring_clk]]] \
    sg13g2_buf_4 ring_clock_delay ring_clock_lag

detailed_placement

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints measure once the tree is marked built.
estimate_parasitics -placement
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold into the SRAMs' data and address pins needs the wider margin.
set tree_hold_margin 0.10

source $::env(FLOW_DIR)/port_buffers.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util

# Cells that hold repair adds, against the whole standard-cell area
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] 1
}

repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $repair_max_util

set hold_cells 0
set hold_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $standing [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_report [open $build/7_cts.hold w]
puts $hold_report [format "hold cells %d  area %.1f um2  share %.2f %% of %.1f um2" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $hold_report

detailed_placement
global_connect
check_placement

# ---------------------------------------------------------------------------
# Reports and result
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 7_cts
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/tree_report.tcl
report_cts -out_file $build/7_cts.tree

write_def $build/7_cts.def
