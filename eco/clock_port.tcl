# ---------------------------------------------------------------------------
# clock_port.tcl   Buffer at the clk pin ahead of the clock trees
# ---------------------------------------------------------------------------

set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Slews on the clock nets are those of the built trees only when the clocks
# are propagated.
unset_clock_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]

set tree_cells  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set buffer_name clkbuf_port_clk
set net_name    clknet_port_clk
set dbu         [$block getDefUnits]
set db          [ord::get_db]

# ---------------------------------------------------------------------------
# Port, net and loads
# ---------------------------------------------------------------------------

set sources [get_property [get_clocks clk] sources]
if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    error "clock clk does not start at one port"
}
set port     [$block findBTerm [get_full_name [lindex $sources 0]]]
set port_net [$port getNet]
set pin_box  [[lindex [$port getBPins] 0] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set loads [$port_net getITerms]
puts "port [$port getName] net [$port_net getName] at ([expr {$pin_x / double($dbu)}],\
    [expr {$pin_y / double($dbu)}]) drives [join [lmap term $loads {
        list [[$term getInst] getName]/[[$term getMTerm] getName]}] {, }]"

# Worse of the rising and falling slew at a port or pin, at one corner
proc corner_slew {object corner} {
    with_output_to_variable text {
        report_slews -corner $corner -digits 4 $object
    }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew read for [get_full_name $object] at $corner"
    }
    expr {max($rise, $fall)}
}

proc worst_load_slew {name corner} {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    if {![llength $pins]} {
        error "clock port: net $name has no loads"
    }
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [corner_slew $pin $corner])}]
    }
    return $worst
}

set before {}
estimate_parasitics -placement
foreach corner {slow fast} {
    dict set before $corner [list [corner_slew [get_ports [$port getName]] $corner] \
        [worst_load_slew [$port_net getName] $corner]]
}

# ---------------------------------------------------------------------------
# Buffer at the pin
# ---------------------------------------------------------------------------

# The port keeps its net, and the buffer's output net takes over the loads
# with the port net's clock rule.
set buffer [odb::dbInst_create $block [$db findMaster [lindex $tree_cells 0]] $buffer_name]
set tree_net [odb::dbNet_create $block $net_name]
$tree_net setSigType CLOCK
if {[$port_net getNonDefaultRule] ne "NULL"} {
    $tree_net setNonDefaultRule [$port_net getNonDefaultRule]
}
foreach term $loads {
    $term disconnect
    $term connect $tree_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $tree_net

# Nearest site-aligned place, in a row, that no cell but fill covers
proc free_place {x y width} {
    global block
    set taken {}
    set fill {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
        } elseif {[$inst getPlacementStatus] ne "NONE"} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        dict lappend taken blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best {}
    set best_cost inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} {
            continue
        }
        set site [[$row getSite] getWidth]
        set cells [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach area [expr {[dict exists $taken blockages] ? [dict get $taken blockages] : {}}] {
            lassign $area left bottom right top
            if {$row_y + [$box dy] > $bottom && $row_y < $top} {
                lappend cells [list $left $right]
            }
        }
        set cursor [$box xMin]
        set gaps {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell left right
            if {$right <= $cursor || $left >= [$box xMax]} {
                continue
            }
            if {$left > $cursor} {
                lappend gaps [list $cursor $left]
            }
            set cursor [expr {max($cursor, $right)}]
        }
        lappend gaps [list $cursor [$box xMax]]
        foreach gap $gaps {
            lassign $gap left right
            set first [expr {[$box xMin] + int(ceil(double($left - [$box xMin]) / $site)) * $site}]
            set last  [expr {[$box xMin] + int(floor(double($right - $width - [$box xMin]) / $site)) * $site}]
            if {$first > $last} {
                continue
            }
            set at [expr {min(max([$box xMin] + round(double($x - [$box xMin]) / $site) * $site, $first), $last)}]
            set cost [expr {abs($at - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $at $row_y [$row getOrient]]
            }
        }
    }
    if {![llength $best]} {
        error "no free place near ($x, $y)"
    }
    set cleared 0
    foreach entry [expr {[dict exists $fill [lindex $best 1]] ? [dict get $fill [lindex $best 1]] : {}}] {
        lassign $entry left right inst
        if {$right > [lindex $best 0] && $left < [lindex $best 0] + $width} {
            odb::dbInst_destroy $inst
            incr cleared
        }
    }
    return [linsert $best end $cleared]
}

# The place is taken for the widest candidate, so that any choice fits it
# and the port net stays the same length.
set widest 0
foreach cell $tree_cells {
    set widest [expr {max($widest, [[$db findMaster $cell] getWidth])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [free_place $pin_x [expr {$pin_y - $row_height / 2}] $widest] at row_y orient fill_removed
$buffer setOrient $orient
$buffer setLocation $at $row_y
$buffer setPlacementStatus PLACED

# ---------------------------------------------------------------------------
# Cell
# ---------------------------------------------------------------------------

# Each candidate is timed in place. The slew at the far loads is mostly the
# wire's, so a larger cell is taken only where it gains 5 ps or more at the
# worse corner. Placement estimates read that slew several times the routed
# figure, so the limit itself is judged on the routed layout.
set trial [open $build/${stage}.cells w]
puts $trial [format "%-14s %-6s %10s %10s %10s" cell corner port_slew buffer_slew load_slew]
set chosen {}
foreach cell $tree_cells {
    replace_cell $buffer_name $cell
    estimate_parasitics -placement
    set worst 0.0
    foreach corner {slow fast} {
        set load [worst_load_slew $net_name $corner]
        set worst [expr {max($worst, $load)}]
        puts $trial [format "%-14s %-6s %10.4f %10.4f %10.4f" $cell $corner \
            [corner_slew [get_ports [$port getName]] $corner] \
            [corner_slew [get_pins $buffer_name/X] $corner] $load]
    }
    if {![llength $chosen] || $worst < [lindex $chosen 1] - 0.005} {
        set chosen [list $cell $worst]
    }
}
close $trial
replace_cell $buffer_name [lindex $chosen 0]
puts [exec cat $build/${stage}.cells]
puts "chosen [lindex $chosen 0]"

# ---------------------------------------------------------------------------
# Legal place
# ---------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
    if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst [$inst getLocation]
    }
}
set place [$buffer getLocation]
detailed_placement
set moved 0
foreach {inst location} $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
check_placement
if {[$buffer getLocation] ne $place} {
    puts "legalizing moved $buffer_name from $place to [$buffer getLocation]"
}
global_connect

# ---------------------------------------------------------------------------
# Figures and result
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set figures [open $build/${stage}.clock w]
puts $figures [format "%-6s %-7s %10s %10s %10s" corner layout port_slew buffer_slew load_slew]
foreach corner {slow fast} {
    lassign [dict get $before $corner] port_slew load_slew
    puts $figures [format "%-6s %-7s %10.4f %10s %10.4f" $corner before $port_slew - $load_slew]
    puts $figures [format "%-6s %-7s %10.4f %10.4f %10.4f" $corner after \
        [corner_slew [get_ports [$port getName]] $corner] [corner_slew [get_pins $buffer_name/X] $corner] \
        [worst_load_slew $net_name $corner]]
}
lassign [$buffer getLocation] x y
puts $figures [format "buffer %s %s at (%.2f, %.2f), %.2f um from the pin" $buffer_name \
    [lindex $chosen 0] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
close $figures
puts [exec cat $build/${stage}.clock]

set wire [$port_net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}

set changes [open $build/${stage}.changes w]
puts $changes [format "cells added 1  removed 0  moved %d  fill removed %d  nets rerouted 2" \
    $moved $fill_removed]
puts $changes "added: $buffer_name ([lindex $chosen 0])"
puts $changes "wires destroyed: [$port_net getName]"
close $changes

write_def $build/${stage}.def
