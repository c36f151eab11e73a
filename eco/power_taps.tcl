# ---------------------------------------------------------------------------
# power_taps.tcl   Supply taps brought to the die edge on TopMetal2
# ---------------------------------------------------------------------------

set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Kit rules on TopMetal2: width at least 2.00 um (TM2.a), space at least
# 2.00 um (TM2.b), and 5.00 um beside a line wider than 5.0 um over a
# parallel run of more than 50 um (TM2.bR). Fingers of 5.0 um, like the
# grid's lines, are not wider than that, so TM2.bR stays out of play. The cut
# ends of the outer line still keep TM2.bR's 5.00 um from a finger, so that
# the gap holds even beside a wider line.
set finger_width 5.0
set gap_space    5.0
set gap_width    [expr {$finger_width + 2 * $gap_space}]

# An inner tap moves east onto the first TopVia2 of its own net on the inner
# line that lies at least this far from the outer tap: half the outer finger,
# 10 um of outer line and half the gap.
set tap_shift    [expr {$finger_width / 2 + 10.0 + $gap_width / 2}]

set tech   [ord::get_db_tech]
set metal  [$tech findLayer TopMetal2]
set die    [$block getDieArea]
set nets   {VDD VSS}
set cells  [llength [$block getInsts]]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# ---------------------------------------------------------------------------
# Supply lines and TopVia2 cuts
# ---------------------------------------------------------------------------

proc supply_lines {block net} {
    set lines {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"
                && [$box getDX] > [$box getDY]} {
                lappend lines $box
            }
        }
    }
    return $lines
}

proc topvia2_cuts {block net} {
    set cuts {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "TopMetal1"
                && [[$via getTopLayer] getName] eq "TopMetal2"} {
                lappend cuts $box
            }
        }
    }
    return $cuts
}

proc on_line {box line} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {[$line yMin] <= $y && $y <= [$line yMax]}]
}

set lines {}
foreach net $nets {
    foreach line [supply_lines $block $net] {
        lappend lines [list $net $line]
    }
    set cuts_of($net) [topvia2_cuts $block $net]
}
set from_south [lsort -integer -index 2 \
    [lmap entry $lines {list {*}$entry [[lindex $entry 1] yMin]}]]
set from_north [lsort -integer -decreasing -index 2 \
    [lmap entry $lines {list {*}$entry [[lindex $entry 1] yMax]}]]

# Each edge: the outer line, the inner line of the other net, and the die edge
set edges {}
foreach {side order edge_y} [list south $from_south [$die yMin] north $from_north [$die yMax]] {
    lassign [lindex $order 0] outer_net outer_line
    lassign [lindex $order 1] inner_net inner_line
    if {$outer_net eq $inner_net} {
        error "power_taps: the two $side TopMetal2 lines are both $outer_net"
    }
    lappend edges [dict create side $side edge_y $edge_y \
        outer_net $outer_net outer_line $outer_line inner_net $inner_net inner_line $inner_line]
}

# ---------------------------------------------------------------------------
# New tap places
# ---------------------------------------------------------------------------

# The outer taps stay where the floorplan put them.
set half_gap [dbu [expr {$gap_width / 2}]]
set moves {}
foreach edge $edges {
    dict with edge {}
    set outer_x {}
    foreach point [dict get $supply_taps $outer_net] {
        lassign $point x y
        if {[$outer_line yMin] <= [dbu $y] && [dbu $y] <= [$outer_line yMax]} {
            lappend outer_x [dbu $x]
        }
    }
    if {![llength $outer_x]} {
        error "power_taps: no $outer_net tap on the $side outer line"
    }

    set cuts {}
    foreach cut $cuts_of($inner_net) {
        if {[on_line $cut $inner_line]} {
            lappend cuts [expr {([$cut xMin] + [$cut xMax]) / 2}]
        }
    }
    set cuts [lsort -integer $cuts]

    set inner_x {}
    foreach x [lsort -integer $outer_x] {
        set chosen ""
        foreach cut $cuts {
            if {$cut - $x >= [dbu $tap_shift]} {
                set chosen $cut
                break
            }
        }
        if {$chosen eq "" || $chosen + $half_gap > [$outer_line xMax]
            || $chosen + $half_gap > [$inner_line xMax]} {
            error "power_taps: no $inner_net TopVia2 east of the $side tap at [um $x]"
        }
        lappend inner_x $chosen
    }
    dict set edge outer_x [lsort -integer $outer_x]
    dict set edge inner_x $inner_x
    lappend moves $edge
}
set edges $moves

# ---------------------------------------------------------------------------
# Gaps in the outer lines
# ---------------------------------------------------------------------------

set removed_cuts 0
set pieces {}
set cut_edges {}
foreach edge $edges {
    dict with edge {}
    set gaps [lmap x $inner_x {list [expr {$x - $half_gap}] [expr {$x + $half_gap}]}]

    # Cuts of the outer net that a gap would leave without metal above
    foreach cut $cuts_of($outer_net) {
        if {![on_line $cut $outer_line]} {
            continue
        }
        foreach gap $gaps {
            if {[$cut xMax] > [lindex $gap 0] && [$cut xMin] < [lindex $gap 1]} {
                odb::dbSBox_destroy $cut
                incr removed_cuts
                break
            }
        }
    }
    set cuts_of($outer_net) [topvia2_cuts $block $outer_net]

    set swire  [$outer_line getSWire]
    set left   [$outer_line xMin]
    set right  [$outer_line xMax]
    set bottom [$outer_line yMin]
    set top    [$outer_line yMax]
    set shape  [$outer_line getWireShapeType]
    odb::dbSBox_destroy $outer_line
    set starts [concat [list $left] [lmap gap $gaps {lindex $gap 1}]]
    set ends   [concat [lmap gap $gaps {lindex $gap 0}] [list $right]]
    foreach start $starts end $ends {
        set piece [odb::dbSBox_create $swire $metal $start $bottom $end $top $shape \
            $odb::dbSBox_HORIZONTAL]
        lappend pieces [list $side $outer_net $piece]
    }
    dict set edge outer_line ""
    dict set edge outer_y [list $bottom $top]
    lappend cut_edges $edge
}
set edges $cut_edges

# ---------------------------------------------------------------------------
# Fingers to the die edge
# ---------------------------------------------------------------------------

# Both rails get fingers, so every tap that the top sees is a TopMetal2 pin
# at the die edge, and no wire of the top has to enter the block to reach
# the outer line.
set fingers {}
set half_finger [dbu [expr {$finger_width / 2}]]
foreach edge $edges {
    dict with edge {}
    lassign $outer_y outer_bottom outer_top
    foreach kind {outer inner} net [list $outer_net $inner_net] xs [list $outer_x $inner_x] {
        if {$kind eq "outer"} {
            set near [expr {$side eq "south" ? $outer_top : $outer_bottom}]
        } else {
            set near [expr {$side eq "south" ? [$inner_line yMax] : [$inner_line yMin]}]
        }
        set swire [lindex [[$block findNet $net] getSWires] 0]
        foreach x $xs {
            set y0 [expr {min($edge_y, $near)}]
            set y1 [expr {max($edge_y, $near)}]
            set finger [odb::dbSBox_create $swire $metal [expr {$x - $half_finger}] $y0 \
                [expr {$x + $half_finger}] $y1 STRIPE $odb::dbSBox_VERTICAL]
            lappend fingers [list $side $kind $net $x $edge_y $finger]
        }
    }
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every piece of an outer line keeps a TopVia2 down to TopMetal1 of its net.
foreach net $nets {
    set cuts_of($net) [topvia2_cuts $block $net]
}
foreach entry $pieces {
    lassign $entry side net piece
    set count 0
    foreach cut $cuts_of($net) {
        if {[on_line $cut $piece] && [$cut xMin] >= [$piece xMin] && [$cut xMax] <= [$piece xMax]} {
            incr count
        }
    }
    puts [format "power_taps: %s %s piece %s to %s um, %d TopVia2" \
        $side $net [um [$piece xMin]] [um [$piece xMax]] $count]
    if {$count == 0} {
        error "power_taps: a piece of the $side $net line is cut off from TopMetal1"
    }
}

# No TopMetal2 of the other net within the gap space of a finger
set space [dbu $gap_space]
set shapes {}
foreach net $nets {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getTopLayer] getName] ne "TopMetal2"} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            lappend shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach entry $fingers {
    lassign $entry side kind net x edge_y finger
    foreach shape $shapes {
        lassign $shape other x0 y0 x1 y1
        if {$other ne $net && $x0 < [$finger xMax] + $space && $x1 > [$finger xMin] - $space
            && $y0 < [$finger yMax] + $space && $y1 > [$finger yMin] - $space} {
            error "power_taps: $other TopMetal2 at ([um $x0] [um $y0]) within [um $space] um\
                of the $side $net finger at [um $x]"
        }
    }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_def $build/${stage}.def

# Taps where the top connects: the fingers' ends at the die edge
set sources {}
foreach net $nets {
    set points {}
    foreach side {south north} {
        foreach entry $fingers {
            lassign $entry finger_side kind finger_net x edge_y
            if {$finger_side eq $side && $finger_net eq $net} {
                lappend points [format {  [
   "TopMetal2",
   %s,
   %s
  ]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $edge_y]]
            }
        }
    }
    lappend sources [format { "%s": [
%s
 ]} $net [join $points ",\n"]]
}
set handle [open $build/power_sources.json w]
puts $handle "\{\n[join $sources ",\n"]\n\}"
close $handle

set changes [open $build/${stage}.changes w]
puts $changes [format "cells before %d  after %d, none placed or moved; no signal net rerouted" \
    $cells [llength [$block getInsts]]]
foreach edge $edges {
    dict with edge {}
    puts $changes [format "%s %s line cut at %s um, gaps %.1f um wide" $side $outer_net \
        [join [lmap x $inner_x {um $x}] ", "] $gap_width]
}
puts $changes "TopVia2 cuts removed from the gaps: $removed_cuts"
foreach entry $fingers {
    lassign $entry side kind net x edge_y finger
    puts $changes [format "%s %s finger %s x %s um, y %s to %s um" $side $net \
        [um [expr {[$finger xMax] - [$finger xMin]}]] [um $x] [um [$finger yMin]] [um [$finger yMax]]]
}
close $changes
