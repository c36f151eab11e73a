# ---------------------------------------------------------------------------
# reset_tree.tcl   Balanced buffer trees on the reset nets
# ---------------------------------------------------------------------------

# Each reset driver (a reset port or a reset synchronizer's output gate)
# gets one buffer beside it and a tree down to its sinks, built by
# reset_tree.py from their placement. Every net of a tree drives at most 8
# pins, reaches at most 600 um from its driver and carries at most 200 fF of
# estimated pin and wire load, and every sink of a tree sits at the same
# depth. Bounds: at most 10 levels, and at most 0.25 ns of slew at the slow
# corner on every tree pin with estimated parasitics. Buffers are sized for
# 0.15 ns, because some routed tree nets came out half as long again as the
# estimate and took buf_4 drivers past the bound. The stage stops where
# either bound breaks.

set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set tree_fanout   8
set tree_reach    600.0
set tree_max_cap  200.0
set tree_levels   10
set slew_bound    0.25
set slew_target   0.15
set tree_cells    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set start_cell    sg13g2_buf_4

set helper [file join [file dirname [file normalize [info script]]] reset_tree.py]
set python [expr {[info exists ::env(PYTHON)] && $::env(PYTHON) ne "" ? $::env(PYTHON) : "python3"}]
set dbu    [$block getDefUnits]

# ---------------------------------------------------------------------------
# Reset drivers
# ---------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# The driver of a net as {kind object}: a port, a cell's output or nothing
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list cell $term]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [list port $term]
        }
    }
    return [list none NULL]
}

# The net whose driver is neither a buffer nor an inverter, upstream of a pin
proc reset_root {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind term
        if {$kind ne "cell" || ![is_repeater [$term getInst]]} {
            return $net
        }
        set net [input_net [$term getInst]]
    }
    return NULL
}

# Tie cells hold the reset pins of registers that have no reset, so their
# nets are constants and keep their buffers.
proc constant_net {net} {
    lassign [net_driver $net] kind term
    if {$kind ne "cell"} {
        return 0
    }
    foreach mterm [[[$term getInst] getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return 0
        }
    }
    return 1
}

set roots {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni {RESET_B SET_B} || [$term getNet] eq "NULL"} {
            continue
        }
        set root [reset_root [$term getNet]]
        if {$root eq "NULL"} {
            error "[$inst getName]/[[$term getMTerm] getName] has no driver"
        }
        if {![constant_net $root]} {
            dict set roots [$root getName] $root
        }
    }
}

# ---------------------------------------------------------------------------
# Repair chains on each reset net
# ---------------------------------------------------------------------------

# Repeaters below a root net with their depth, and the sinks with the
# number of inverters ahead of each
proc reset_tree {root} {
    set repeaters {}
    set sinks {}
    set front [list [list $root 0 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net depth inverters
        if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1
            && [[lindex [$net getBTerms] 0] getIoType] ne "INPUT")} {
            error "reset net [$net getName] reaches an output port"
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_repeater $inst]} {
                set next [expr {$inverters + [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
                dict set repeaters [$inst getName] [list $inst [expr {$depth + 1}]]
                lappend front [list [output_net $inst] [expr {$depth + 1}] $next]
            } else {
                lappend sinks [list $term $inverters $depth]
            }
        }
    }
    return [list $repeaters $sinks]
}

# Names of new cells and nets: the reset port's name, with _sync for the
# trees behind the synchronizers that the port feeds.
proc tree_tag {root roots} {
    lassign [net_driver $root] kind term
    if {$kind eq "port"} {
        return [$term getName]
    }
    set inst [$term getInst]
    foreach {name net} $roots {
        lassign [net_driver $net] other port
        if {$other ne "port"} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reset_root [$input getNet]] eq $net} {
                return [$port getName]_sync
            }
        }
    }
    return [string map {. _ [ _ ] _ $ _ \\ {}} [$inst getName]]
}

set before {}
set removed {}
set touched {}
set tree_roots {}
dict for {name root} $roots {
    lassign [reset_tree $root] repeaters sinks
    set tag [tree_tag $root $roots]
    foreach sink $sinks {
        lassign $sink term inverters
        if {$inverters % 2} {
            error "[[$term getInst] getName]/[[$term getMTerm] getName] sits behind an odd number of inverters"
        }
    }
    set depths [lmap entry [dict values $repeaters] {lindex $entry 1}]
    set longest [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}]
    set masters {}
    dict for {inst_name entry} $repeaters {
        dict incr masters [[[lindex $entry 0] getMaster] getName]
    }
    puts [format "reset net %-14s %-12s sinks %5d  repeaters removed %4d  longest chain %2d  (%s)" \
        $name $tag [llength $sinks] [dict size $repeaters] $longest $masters]
    dict set before $tag [list $name [llength $sinks] [dict size $repeaters] $longest]
    lappend tree_roots [list $tag $root $sinks]

    # The sinks leave their nets, then the repeaters and their nets go.
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach {inst_name entry} $repeaters {
        set inst [lindex $entry 0]
        set net [output_net $inst]
        lappend removed $inst_name
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    dict set touched [$root getName] 1
}

# ---------------------------------------------------------------------------
# New trees
# ---------------------------------------------------------------------------

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_position {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

proc input_cap {master pin} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port eq ""} {
        error "no Liberty pin $master/$pin"
    }
    expr {[get_property $port capacitance] * 1000.0}
}

# Wire estimate of the platform, from farads per meter to femtofarads per um
set wire_cap   [expr {[rsz::wire_signal_capacitance [sta::find_scene slow]] * 1e9}]
set buffer_cap [input_cap $start_cell A]
set db         [ord::get_db]

set planned {}
set tree_rows {}
foreach entry $tree_roots {
    lassign $entry tag root sinks

    # Sinks and driver for the helper, in microns and femtofarads
    lassign [net_driver $root] kind term
    if {$kind eq "port"} {
        set box [[lindex [$term getBPins] 0] getBBox]
        set driver [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } else {
        set driver [pin_position $term]
    }
    set sink_file $build/${stage}_$tag.sinks
    set plan_file $build/${stage}_$tag.plan
    set handle [open $sink_file w]
    puts $handle "driver [join $driver { }]"
    set sink_terms {}
    foreach sink $sinks {
        set term [lindex $sink 0]
        set id s[dict size $sink_terms]
        dict set sink_terms $id $term
        puts $handle [format "sink %s %s %.3f" $id [join [pin_position $term] { }] \
            [input_cap [[[$term getInst] getMaster] getName] [[$term getMTerm] getName]]]
    }
    close $handle

    puts [exec $python $helper --sinks $sink_file --plan $plan_file --tag $tag \
        --fanout $tree_fanout --reach $tree_reach --max-cap $tree_max_cap --wire-cap $wire_cap \
        --buffer-cap $buffer_cap --max-levels $tree_levels]

    # Buffers at the places that the plan gives, their nets named after them
    set master [$db findMaster $start_cell]
    set rows {}
    set handle [open $plan_file]
    foreach line [split [read $handle] "\n"] {
        set words [split $line]
        switch -- [lindex $words 0] {
            levels {
                set levels [lindex $words 1]
            }
            buffer {
                lassign $words - name level kind x y
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $inst setPlacementStatus PLACED
                set net [odb::dbNet_create $block ${name}_out]
                [$inst findITerm X] connect $net
                dict lappend rows $level $name
                dict set planned $name [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
            }
            load {
                lassign $words - parent child
                set net [$block findNet ${parent}_out]
                if {[dict exists $sink_terms $child]} {
                    [dict get $sink_terms $child] connect $net
                } else {
                    [[$block findInst $child] findITerm A] connect $net
                }
            }
            "" {
            }
            default {
                error "$plan_file: unread line '$line'"
            }
        }
    }
    close $handle

    set top [dict get $rows $levels]
    if {[llength $top] != 1} {
        error "$plan_file: [llength $top] buffers at the top level"
    }
    [[$block findInst [lindex $top 0]] findITerm A] connect $root
    lappend tree_rows [list $tag $rows $levels]
}

# ---------------------------------------------------------------------------
# Places beside the planned points
# ---------------------------------------------------------------------------

# Rows by lower edge, with the cells and the fill in each
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
set fill {}
foreach inst [$block getInsts] {
    if {[dict exists $planned [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
        continue
    }
    foreach y [dict keys $row_segments] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# The macros' keep-outs reach past their edges over the rows beside them.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $row_segments] {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# Nearest site-aligned place of a cell's width, in a row, that no cell but
# fill covers
proc free_place {x y width} {
    global row_segments taken
    set best {}
    set best_cost inf
    set order [lsort -real -index 0 [lmap row_y [dict keys $row_segments] {
        list [expr {abs($row_y - $y)}] $row_y}]]
    foreach entry $order {
        lassign $entry dy row_y
        if {$dy >= $best_cost} {
            break
        }
        set cells [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
        foreach segment [dict get $row_segments $row_y] {
            lassign $segment low high orient site
            set gaps {}
            set cursor $low
            foreach cell $cells {
                lassign $cell left right
                if {$right <= $cursor || $left >= $high} {
                    continue
                }
                if {$left > $cursor} {
                    lappend gaps [list $cursor $left]
                }
                set cursor [expr {max($cursor, $right)}]
            }
            lappend gaps [list $cursor $high]
            foreach gap $gaps {
                lassign $gap left right
                set first [expr {$low + int(ceil(double($left - $low) / $site)) * $site}]
                set last  [expr {$low + int(floor(double($right - $width - $low) / $site)) * $site}]
                if {$first > $last} {
                    continue
                }
                set at [expr {$low + round(double($x - $low) / $site) * $site}]
                set at [expr {min(max($at, $first), $last)}]
                set cost [expr {abs($at - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $at $row_y $orient]
                }
            }
        }
    }
    if {![llength $best]} {
        error "no free place for a cell of width $width near ($x, $y)"
    }
    return $best
}

# A new cell takes the free place nearest its planned point, and the fill
# there goes. A cell placed before gives its own place back first.
set fill_removed 0
proc place_buffer {name} {
    global block added planned fill taken fill_removed row_height
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {[dict exists $added $name]} {
        lassign [dict get $added $name] x y right
        set index [lsearch -exact [dict get $taken $y] [list $x $right]]
        dict set taken $y [lreplace [dict get $taken $y] $index $index]
    }
    lassign [dict get $planned $name] x y
    lassign [free_place [expr {round($x - $width / 2.0)}] [expr {round($y - $row_height / 2.0)}] \
        $width] at row_y orient
    set kept {}
    foreach entry [expr {[dict exists $fill $row_y] ? [dict get $fill $row_y] : {}}] {
        lassign $entry left right filler
        if {$right > $at && $left < $at + $width} {
            odb::dbInst_destroy $filler
            incr fill_removed
        } else {
            lappend kept $entry
        }
    }
    dict set fill $row_y $kept
    dict lappend taken $row_y [list $at [expr {$at + $width}]]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
    dict set added $name [list $at $row_y [expr {$at + $width}]]
}

set added {}
foreach entry $tree_rows {
    lassign $entry tag rows levels
    for {set level $levels} {$level >= 1} {incr level -1} {
        foreach name [dict get $rows $level] {
            place_buffer $name
        }
    }
}

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

proc load_slew {name} {
    set pins [get_pins -of_objects [get_nets ${name}_out] -filter "direction == input"]
    if {![llength $pins]} {
        error "reset tree: buffer $name drives no load"
    }
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Buffers go up one size at a time, from the top of each tree down, until
# the slew at every load is within the target, and a larger buffer takes a
# new place.
for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    set resized {}
    foreach entry $tree_rows {
        lassign $entry tag rows levels
        for {set level $levels} {$level >= 1} {incr level -1} {
            foreach name [dict get $rows $level] {
                set cell [[[$block findInst $name] getMaster] getName]
                set next [lindex $tree_cells [expr {[lsearch $tree_cells $cell] + 1}]]
                if {$next ne "" && [load_slew $name] > $slew_target} {
                    replace_cell $name $next
                    lappend resized $name
                }
            }
        }
    }
    foreach name $resized {
        place_buffer $name
    }
    puts "sizing pass $pass: [llength $resized] buffers larger"
    if {![llength $resized]} {
        break
    }
}

# Only the new cells may move.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst [$inst getLocation]
    }
}
detailed_placement
set moved 0
foreach {inst place} $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $place} {
        incr moved
    }
}
check_placement

# Distance of each new cell from its planned point, after legalizing
set offset {}
dict for {name place} $added {
    lassign [[$block findInst $name] getLocation] x y
    lassign [dict get $planned $name] planned_x planned_y
    dict set offset $name [expr {[microns [expr {abs($x - $planned_x) + abs($y - $planned_y)}]]}]
}
global_connect

# ---------------------------------------------------------------------------
# Bounds and figures
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set over {}
set table [open $build/${stage}.trees w]
puts $table [format "%-16s %-14s %6s   %8s %8s   %6s %7s %10s %10s %9s" tree net sinks \
    removed longest levels buffers tree_slew sink_slew offset_um]
foreach entry $tree_rows {
    lassign $entry tag rows levels
    lassign [dict get $before $tag] net sinks removed_count longest
    set tree_slew 0.0
    set sink_slew 0.0
    set farthest 0.0
    set buffers 0
    set cells {}
    dict for {level names} $rows {
        foreach name $names {
            incr buffers
            dict incr cells [[[$block findInst $name] getMaster] getName]
            set slew [load_slew $name]
            set tree_slew [expr {max($tree_slew, $slew)}]
            set farthest [expr {max($farthest, [dict get $offset $name])}]
            if {$level == 1} {
                set sink_slew [expr {max($sink_slew, $slew)}]
            }
            if {$slew > $slew_bound} {
                lappend over [format "%s %.3f" $name $slew]
            }
        }
    }
    puts $table [format "%-16s %-14s %6d   %8d %8d   %6d %7d %10.3f %10.3f %9.1f   %s" $tag $net \
        $sinks $removed_count $longest $levels $buffers $tree_slew $sink_slew $farthest $cells]
}
close $table
puts [exec cat $build/${stage}.trees]

if {[llength $over]} {
    error "slew over $slew_bound ns at the slow corner on: [join $over {, }]"
}

# ---------------------------------------------------------------------------
# Wires and result
# ---------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set changes [open $build/${stage}.changes w]
puts $changes [format "cells added %d  removed %d  moved %d  fill removed %d  nets rerouted %d" \
    [dict size $added] [llength $removed] $moved $fill_removed \
    [expr {[dict size $touched] + [dict size $added]}]]
puts $changes "added: [lsort -dictionary [dict keys $added]]"
puts $changes "removed: [lsort -dictionary $removed]"
puts $changes "wires destroyed: [lsort [dict keys $touched]]"
close $changes

write_def $build/${stage}.def
