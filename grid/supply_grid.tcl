# ---------------------------------------------------------------------------
# supply_grid.tcl   Release 1.2 supply grid on the top metals
# ---------------------------------------------------------------------------

set stage_input $::env(GRID_INPUT)
set stage       $::env(GRID_STAGE)
source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Line widths per rail, at release 1.0's 50 um pitch per rail pair. Both
# stay under the kit's 70% density maximum (TM1.d, TM2.d) and over its 25%
# minimum, and the TopMetal2 lines keep TM2.bR's 5.0 um between them.
set tm1_width    15.0
set tm2_width    10.0

# Edge buses: the outer one 5 um inside the die edge, the inner one 5 um
# (TM2.bR) inside that and 5 um clear of the next line. No top metal shape
# is wider than 29 um, under the 30 um above which the kit asks for slits
# (Slt.c, Slt.i).
set edge_margin  5.0
set outer_width  18.0
set bus_space    5.0
set bus_limit    29.0

# Fingers keep release 1.1's tap centres. The width leaves 10 um of outer
# bus between the closest pair of taps (26.8 um apart) and a gap of the
# finger plus 5 um on each side.
set finger_width 11.8
set gap_space    5.0

# Via arrays: cut, space and enclosure of the kit's TV2.a to TV2.d and
# TV1.a to TV1.d. TopVia2 arrays keep 0.55 um from a crossing's edge, so
# that arrays of abutting shapes keep TV2.b between them.
set tv2_cut       0.90
set tv2_space     1.06
set tv2_enclosure 0.55
set tv1_cut       0.42
set tv1_space     0.42
set tv1_bottom    0.10
set tv1_top       0.42

set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set nets  {VDD VSS}
set cells [llength [$block getInsts]]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]

proc dbu {microns} {
    return [expr {int(round($microns * 1000.0 / 5.0)) * 5}]
}

proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Shapes of a net as {box layer} lists, wires or vias
proc wires_on {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend found $box
            }
        }
    }
    return $found
}

proc vias_between {net bottom top} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [via_layers $box] eq [list $bottom $top]} {
                lappend found $box
            }
        }
    }
    return $found
}

proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# ---------------------------------------------------------------------------
# Lines as release 1.1 left them
# ---------------------------------------------------------------------------

# TopMetal2: the lines run east-west, the fingers north-south. Each edge has
# an outer line and, inside it, the other net's inner line.
set tm2_lines {}
set fingers {}
foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach box [wires_on $net TopMetal2] {
        if {[$box getDX] > [$box getDY]} {
            lappend tm2_lines [list $net_name [rect $box]]
        } else {
            lappend fingers [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {[$box yMin] == [$die yMin] ? "south" : "north"}]]
        }
    }
}
if {[llength $fingers] != 12} {
    error "supply grid: [llength $fingers] fingers, not 12"
}

# Rows of lines by their centre, with the pieces of a cut line together
set rows {}
foreach entry $tm2_lines {
    lassign $entry net_name box
    set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    dict lappend rows $centre [list $net_name $box]
}
set centres [lsort -integer [dict keys $rows]]
set row_net {}
foreach centre $centres {
    set owners [lsort -unique [lmap piece [dict get $rows $centre] {lindex $piece 0}]]
    if {[llength $owners] != 1} {
        error "supply grid: the TopMetal2 row at [um $centre] holds both nets"
    }
    dict set row_net $centre [lindex $owners 0]
}
set x_start [tcl::mathfunc::min {*}[lmap entry $tm2_lines {lindex $entry 1 0}]]
set x_end   [tcl::mathfunc::max {*}[lmap entry $tm2_lines {lindex $entry 1 2}]]

# ---------------------------------------------------------------------------
# New TopMetal2 rows
# ---------------------------------------------------------------------------

set south_outer [lindex $centres 0]
set south_inner [lindex $centres 1]
set south_next  [lindex $centres 2]
set north_outer [lindex $centres end]
set north_inner [lindex $centres end-1]
set north_next  [lindex $centres end-2]
set half_line   [expr {[dbu $tm2_width] / 2}]

# Each bus as {net y0 y1}
set bottom [expr {[$die yMin] + [dbu $edge_margin]}]
set top    [expr {$bottom + [dbu $outer_width]}]
set buses [dict create]
dict set buses south_outer [list [dict get $row_net $south_outer] $bottom $top]
set inner_bottom [expr {$top + [dbu $bus_space]}]
set inner_top [expr {min($inner_bottom + [dbu $bus_limit], $south_next - $half_line - [dbu $bus_space])}]
dict set buses south_inner [list [dict get $row_net $south_inner] $inner_bottom $inner_top]

set top    [expr {[$die yMax] - [dbu $edge_margin]}]
set bottom [expr {$top - [dbu $outer_width]}]
dict set buses north_outer [list [dict get $row_net $north_outer] $bottom $top]
set inner_top [expr {$bottom - [dbu $bus_space]}]
set inner_bottom [expr {max($inner_top - [dbu $bus_limit], $north_next + $half_line + [dbu $bus_space])}]
dict set buses north_inner [list [dict get $row_net $north_inner] $inner_bottom $inner_top]

dict for {name bus} $buses {
    lassign $bus net_name y0 y1
    if {$y1 - $y0 < [dbu $tm2_width]} {
        error "supply grid: the $name bus is [um [expr {$y1 - $y0}]] um wide"
    }
}

# Gaps in the outer buses for the inner fingers, centred on release 1.1's
# taps
set half_finger [expr {[dbu $finger_width] / 2}]
set half_gap    [expr {$half_finger + [dbu $gap_space]}]
set gaps {south {} north {}}
foreach finger $fingers {
    lassign $finger net_name x side
    set outer_net [lindex [dict get $buses ${side}_outer] 0]
    if {$net_name ne $outer_net} {
        dict lappend gaps $side [list [expr {$x - $half_gap}] [expr {$x + $half_gap}]]
    }
}

# The new TopMetal2 shapes as {net kind x0 y0 x1 y1}
set new_tm2 {}
foreach side {south north} {
    lassign [dict get $buses ${side}_outer] net_name y0 y1
    set start $x_start
    foreach gap [lsort -integer -index 0 [dict get $gaps $side]] {
        lappend new_tm2 [list $net_name bus $start $y0 [lindex $gap 0] $y1]
        set start [lindex $gap 1]
    }
    lappend new_tm2 [list $net_name bus $start $y0 $x_end $y1]
    lassign [dict get $buses ${side}_inner] net_name y0 y1
    lappend new_tm2 [list $net_name bus $x_start $y0 $x_end $y1]
}
foreach centre [lrange $centres 2 end-2] {
    lappend new_tm2 [list [dict get $row_net $centre] line $x_start [expr {$centre - $half_line}] \
        $x_end [expr {$centre + $half_line}]]
}
foreach finger $fingers {
    lassign $finger net_name x side
    if {$net_name eq [lindex [dict get $buses ${side}_outer] 0]} {
        set bus [dict get $buses ${side}_outer]
    } else {
        set bus [dict get $buses ${side}_inner]
    }
    if {$side eq "south"} {
        set y0 [$die yMin]
        set y1 [lindex $bus 1]
    } else {
        set y0 [lindex $bus 2]
        set y1 [$die yMax]
    }
    lappend new_tm2 [list $net_name finger [expr {$x - $half_finger}] $y0 [expr {$x + $half_finger}] $y1]
}

# ---------------------------------------------------------------------------
# New TopMetal1 lines
# ---------------------------------------------------------------------------

# Each line is widened about its centre and reaches across its own net's
# buses at both edges.
set reach {}
foreach net_name $nets {
    set low  [$die yMax]
    set high [$die yMin]
    dict for {name bus} $buses {
        lassign $bus bus_net y0 y1
        if {$bus_net eq $net_name} {
            set low  [expr {min($low, $y0)}]
            set high [expr {max($high, $y1)}]
        }
    }
    dict set reach $net_name [list $low $high]
}
set half_tm1 [expr {[dbu $tm1_width] / 2}]
set new_tm1 {}
foreach net_name $nets {
    set net [$block findNet $net_name]
    lassign [dict get $reach $net_name] low high
    foreach box [wires_on $net TopMetal1] {
        if {[$box getDY] <= [$box getDX]} {
            error "supply grid: a TopMetal1 shape of $net_name that is not a north-south line"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend new_tm1 [list $net_name [expr {$x - $half_tm1}] [expr {min($low, [$box yMin])}] \
            [expr {$x + $half_tm1}] [expr {max($high, [$box yMax])}]]
    }
}

# TopMetal1 lines of the two nets keep TM1.b apart, and every line lies in
# the die.
set sorted [lsort -integer -index 1 $new_tm1]
foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    if {[lindex $right 1] - [lindex $left 3] < [dbu 1.64]} {
        error "supply grid: TopMetal1 lines at [um [lindex $left 3]] and [um [lindex $right 1]] too close"
    }
}
foreach line $new_tm1 {
    lassign $line net_name x0 y0 x1 y1
    if {$x0 < [$die xMin] || $x1 > [$die xMax] || $y0 < [$die yMin] || $y1 > [$die yMax]} {
        error "supply grid: a $net_name TopMetal1 line leaves the die"
    }
}

# ---------------------------------------------------------------------------
# Metal5 straps of the macro grids
# ---------------------------------------------------------------------------

set straps {}
foreach net_name $nets {
    foreach box [wires_on [$block findNet $net_name] Metal5] {
        if {[$box getDX] > [$box getDY]} {
            lappend straps [list $net_name [rect $box]]
        }
    }
}

# ---------------------------------------------------------------------------
# Replace the shapes
# ---------------------------------------------------------------------------

set removed [dict create TopMetal1 0 TopMetal2 0 TopVia2 0 TopVia1 0]
foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach box [concat [wires_on $net TopMetal1] [wires_on $net TopMetal2]] {
        dict incr removed [[$box getTechLayer] getName]
        odb::dbSBox_destroy $box
    }
    foreach box [vias_between $net TopMetal1 TopMetal2] {
        dict incr removed TopVia2
        odb::dbSBox_destroy $box
    }
}

# TopVia1 arrays on the straps go; those of the cells' stacks stay.
foreach net_name $nets {
    foreach box [vias_between [$block findNet $net_name] Metal5 TopMetal1] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach strap $straps {
            lassign $strap strap_net strap_box
            lassign $strap_box x0 y0 x1 y1
            if {$strap_net eq $net_name && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                dict incr removed TopVia1
                odb::dbSBox_destroy $box
                break
            }
        }
    }
}

foreach line $new_tm1 {
    lassign $line net_name x0 y0 x1 y1
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $tm1 $x0 $y0 $x1 $y1 STRIPE $odb::dbSBox_VERTICAL
}
foreach shape $new_tm2 {
    lassign $shape net_name kind x0 y0 x1 y1
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set direction [expr {$kind eq "finger" ? $odb::dbSBox_VERTICAL : $odb::dbSBox_HORIZONTAL}]
    odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE $direction
}

# ---------------------------------------------------------------------------
# Via arrays at every crossing of a net's own shapes
# ---------------------------------------------------------------------------

# A generated via for each size of array, from the kit's generate rule
set template(TopVia2) [[$block findVia via6_7_5000_5000_2_2_1960_1960] getViaParams]
set template(TopVia1) [[$block findVia via5_6_5000_4000_4_5_840_840] getViaParams]
set rule(TopVia2) [[$block findVia via6_7_5000_5000_2_2_1960_1960] getViaGenerateRule]
set rule(TopVia1) [[$block findVia via5_6_5000_4000_4_5_840_840] getViaGenerateRule]

proc array_via {cut_layer columns rows x_bottom y_bottom x_top y_top} {
    global block template rule
    set name "grid_${cut_layer}_${columns}x${rows}_${x_bottom}_${y_bottom}_${x_top}_${y_top}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params $template($cut_layer)
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $params setXBottomEnclosure $x_bottom
    $params setYBottomEnclosure $y_bottom
    $params setXTopEnclosure $x_top
    $params setYTopEnclosure $y_top
    $via setViaGenerateRule $rule($cut_layer)
    $via setViaParams $params
    return $via
}

# Cuts that fit a length with a margin at each end, and the margin left,
# on the 5 nm grid
proc fit {length cut space margin} {
    set count [expr {int(floor(($length - 2 * $margin + $space) / double($cut + $space)))}]
    if {$count < 1} {
        return {0 0}
    }
    set used [expr {$count * $cut + ($count - 1) * $space}]
    set edge [expr {(($length - $used) / 2 / 5) * 5}]
    return [list $count $edge $used]
}

set added [dict create TopVia2 0 TopVia1 0]
set cut_count [dict create TopVia2 0 TopVia1 0]
set cut2   [dbu $tv2_cut]
set space2 [dbu $tv2_space]
set margin2 [dbu $tv2_enclosure]
foreach line $new_tm1 {
    lassign $line net_name lx0 ly0 lx1 ly1
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach shape $new_tm2 {
        lassign $shape shape_net kind x0 y0 x1 y1
        if {$shape_net ne $net_name} {
            continue
        }
        set crossing [overlap [list $lx0 $ly0 $lx1 $ly1] [list $x0 $y0 $x1 $y1]]
        if {$crossing eq ""} {
            continue
        }
        lassign $crossing cx0 cy0 cx1 cy1
        lassign [fit [expr {$cx1 - $cx0}] $cut2 $space2 $margin2] columns x_edge x_used
        lassign [fit [expr {$cy1 - $cy0}] $cut2 $space2 $margin2] rows y_edge y_used
        if {$columns == 0 || $rows == 0} {
            continue
        }
        set via [array_via TopVia2 $columns $rows $x_edge $y_edge $x_edge $y_edge]
        odb::dbSBox_create $swire $via [expr {$cx0 + $x_edge + $x_used / 2}] \
            [expr {$cy0 + $y_edge + $y_used / 2}] STRIPE
        dict incr added TopVia2
        dict incr cut_count TopVia2 [expr {$columns * $rows}]
    }
}

# TopVia1 under the straps: Metal5 encloses each cut by TV1.c within the
# strap, and TopMetal1 by TV1.d within the line, also where a line ends on
# a strap.
set cut1   [dbu $tv1_cut]
set space1 [dbu $tv1_space]
foreach line $new_tm1 {
    lassign $line net_name lx0 ly0 lx1 ly1
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach strap $straps {
        lassign $strap strap_net strap_box
        if {$strap_net ne $net_name} {
            continue
        }
        set crossing [overlap [list $lx0 $ly0 $lx1 $ly1] $strap_box]
        if {$crossing eq ""} {
            continue
        }
        lassign $crossing cx0 cy0 cx1 cy1
        lassign [lindex $strap 1] sx0 sy0 sx1 sy1
        set y0 [expr {max($sy0 + [dbu $tv1_bottom], $ly0 + [dbu $tv1_top])}]
        set y1 [expr {min($sy1 - [dbu $tv1_bottom], $ly1 - [dbu $tv1_top])}]
        lassign [fit [expr {$cx1 - $cx0}] $cut1 $space1 [dbu $tv1_top]] columns x_edge x_used
        lassign [fit [expr {$y1 - $y0}] $cut1 $space1 0] rows y_edge y_used
        if {$columns == 0 || $rows == 0} {
            continue
        }
        set via [array_via TopVia1 $columns $rows $x_edge [dbu $tv1_bottom] $x_edge [dbu $tv1_top]]
        odb::dbSBox_create $swire $via [expr {$cx0 + $x_edge + $x_used / 2}] \
            [expr {$y0 + $y_edge + $y_used / 2}] STRIPE
        dict incr added TopVia1
        dict incr cut_count TopVia1 [expr {$columns * $rows}]
    }
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# TopMetal2 of the two nets: TM2.b everywhere, TM2.bR beside a shape wider
# than 5 um over a parallel run of more than 50 um
set wide   [dbu 5.0]
set run    [dbu 50.0]
foreach a $new_tm2 {
    lassign $a net_a kind_a ax0 ay0 ax1 ay1
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    if {$width_a > [dbu $bus_limit]} {
        error "supply grid: a $kind_a of $net_a is [um $width_a] um wide"
    }
    foreach b $new_tm2 {
        lassign $b net_b kind_b bx0 by0 bx1 by1
        if {$net_a eq $net_b} {
            continue
        }
        set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set space [expr {max($dx, $dy)}]
        set parallel [expr {$dx < 0 ? min($ax1, $bx1) - max($ax0, $bx0) : min($ay1, $by1) - max($ay0, $by0)}]
        set need [expr {max($width_a, $width_b) > $wide && $parallel > $run ? $wide : [dbu 2.0]}]
        if {$dx < 0 && $dy < 0 || $space < $need} {
            error "supply grid: $kind_a of $net_a and $kind_b of $net_b [um $space] um apart, need [um $need]"
        }
    }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_def $build/${stage}.def

# Feed points: the centre of each finger's end at the die edge, where
# release 1.1 fed the grid
set sources {}
foreach net_name $nets {
    set points {}
    foreach side {south north} {
        foreach finger $fingers {
            lassign $finger finger_net x finger_side
            if {$finger_net eq $net_name && $finger_side eq $side} {
                set edge_y [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
                lappend points [format {  ["TopMetal2", %s, %s]} [ord::dbu_to_microns $x] \
                    [ord::dbu_to_microns $edge_y]]
            }
        }
    }
    lappend sources [format { "%s": [
%s
 ]} $net_name [join $points ",\n"]]
}
set handle [open $build/power_sources.json w]
puts $handle "\{\n[join $sources ",\n"]\n\}"
close $handle

set changes [open $build/${stage}.changes w]
puts $changes [format "cells before %d  after %d, none placed or moved; no signal wire touched" \
    $cells [llength [$block getInsts]]]
puts $changes [format "TopMetal1 lines %d at %.1f um (were 5.0)" [llength $new_tm1] $tm1_width]
set line_count [llength [lsearch -all -index 1 $new_tm2 line]]
puts $changes [format "TopMetal2 lines %d at %.1f um (were 5.0)" $line_count $tm2_width]
dict for {name bus} $buses {
    lassign $bus net_name y0 y1
    puts $changes [format "%s bus %s y %s to %s um, %s um wide" $name $net_name [um $y0] [um $y1] \
        [um [expr {$y1 - $y0}]]]
}
foreach shape $new_tm2 {
    lassign $shape net_name kind x0 y0 x1 y1
    if {$kind eq "finger"} {
        puts $changes [format "finger %s %s x %s um, centre %s um, y %s to %s um" $net_name \
            [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um [expr {($x0 + $x1) / 2}]] [um $y0] [um $y1]]
    }
}
dict for {side list} $gaps {
    puts $changes [format "%s outer bus gaps: %s" $side [join [lmap gap $list {format "%s to %s" [um [lindex $gap 0]] [um [lindex $gap 1]]}] ", "]]
}
puts $changes "removed shapes: $removed"
puts $changes "via arrays added: $added, cuts: $cut_count"
close $changes
