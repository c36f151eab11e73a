# ---------------------------------------------------------------------------
# netlist.tcl   TAP patch and unloaded buffers on the 1.0 database
# ---------------------------------------------------------------------------

set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set changes [open $build/${stage}.changes w]
set touched {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# ---------------------------------------------------------------------------
# Cells of the patch
# ---------------------------------------------------------------------------

# Fill goes now and comes back with the routing round.
remove_fillers

foreach name $patch_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "netlist: no cell $name to remove"
    }
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
    puts $changes "removed $name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
}

set added {}
foreach {name master} $patch_added {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "netlist: cell $name ($master) not created"
    }
    lappend added $inst
    puts $changes "added $name $master"
}

# Every pin of the patch is connected afresh. Nets inside the module are
# cleared first, so that no stale buffer of release 1.0 stays on them.
foreach {name pin net_name} $patch_pins {
    set term [[$block findInst $name] findITerm $pin]
    if {$term eq "NULL"} {
        error "netlist: no pin $name/$pin"
    }
    touch [$term getNet]
    $term disconnect
}
foreach {name pin net_name} $patch_pins {
    if {[string match u_tap.* $net_name]} {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                $term disconnect
            }
        }
    }
}

set new_clock_pins {}
foreach {name pin net_name} $patch_pins {
    set term [[$block findInst $name] findITerm $pin]
    if {$net_name eq "@tck"} {
        lappend new_clock_pins $term
        continue
    }
    if {![string match u_tap.* $net_name] && [$block findNet $net_name] eq "NULL"} {
        error "netlist: the layout has no net $net_name for $name/$pin"
    }
    set net [net_named $net_name]
    $term connect $net
    touch $net
}

# ---------------------------------------------------------------------------
# Dead cells
# ---------------------------------------------------------------------------

# Buffers and inverters that drive nothing go, repeatedly, since removing
# one can leave its driver unloaded: the release 1.0 buffers left on the
# old module's nets, and those that drove nothing in release 1.0.
proc unloaded {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                return 0
            }
        }
    }
    return 1
}

set swept 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || ![unloaded $inst]} {
            continue
        }
        foreach term [$inst getITerms] {
            touch [$term getNet]
        }
        puts $changes "removed [$inst getName] $master (drives nothing)"
        odb::dbInst_destroy $inst
        incr swept
        set found 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells on its nets,
# three times over so that chains of new cells settle between them. Cells of
# the module count alone where a net has any, so that a new register between
# the TAP and a far source stays by the TAP.
proc neighbour_centre {inst} {
    set own_x {}
    set own_y {}
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
                if {[string match u_tap.* [$neighbour getName]]} {
                    lappend own_x $x
                    lappend own_y $y
                }
            }
        }
    }
    if {[llength $own_x]} {
        set xs $own_x
        set ys $own_y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set centre [neighbour_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "netlist: no place found for [$inst getName]"
    }
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

global_connect
set new_names {}
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set unchanged {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------------------
# Clock leaves of the new registers
# ---------------------------------------------------------------------------

# Once the new registers are legal, they get leaf buffers of their own,
# eight nearby registers each, under a branch buffer of their own that hangs
# where the module's present branches do, so that they sit at the same depth
# of the tree and load no present branch. Leaves of sg13g2_buf_8 on the first
# places read 154 ps of slew at the typical corner, over the sign-off's
# 150 ps.
set leaf_master   [$db findMaster sg13g2_buf_16]
set branch_master [$db findMaster sg13g2_buf_16]
set parent ""
foreach inst [$block getInsts] {
    if {![string match u_tap.* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set leaf [[$clock getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [[$leaf getInst] getName]]} {
        continue
    }
    set branch [[[$leaf getInst] findITerm A] getNet]
    set branch_driver [$branch getFirstOutput]
    if {$branch_driver ne "NULL"} {
        set parent [[[$branch_driver getInst] findITerm A] getNet]
        break
    }
}
if {$parent eq "" || $parent eq "NULL"} {
    error "netlist: no tck branch feeds the module"
}

# Leaves take the nearest eight registers in turn, from the westmost left.
proc place_of {term} {
    return [[$term getInst] getLocation]
}
set remaining [lsort -command {apply {{a b} {
    lassign [place_of $a] ax ay
    lassign [place_of $b] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
}}} $new_clock_pins]
set groups {}
while {[llength $remaining]} {
    lassign [place_of [lindex $remaining 0]] seed_x seed_y
    set ranked {}
    foreach term $remaining {
        lassign [place_of $term] x y
        lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $term]
    }
    set ranked [lsort -integer -index 0 $ranked]
    lappend groups [lmap entry [lrange $ranked 0 7] {lindex $entry 1}]
    set remaining [lmap entry [lrange $ranked 8 end] {lindex $entry 1}]
}
set pins [concat {*}$groups]

proc centre {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set branch_buffer [odb::dbInst_create $block $branch_master clkbuf_eco_branch_tck]
set branch_net [odb::dbNet_create $block clknet_eco_branch_tck]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $parent
[$branch_buffer findITerm X] connect $branch_net
$branch_buffer setLocation {*}[centre $pins]
$branch_buffer setPlacementStatus PLACED
lappend added $branch_buffer
touch $parent
touch $branch_net
puts $changes "added clkbuf_eco_branch_tck sg13g2_buf_16 (tck branch of the new leaves, on [$parent getName])"

set index 0
foreach group $groups {
    set name clkbuf_eco_${index}_tck
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block clknet_eco_${index}_tck]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm X] connect $net
    foreach term $group {
        $term connect $net
    }
    $leaf setLocation {*}[centre $group]
    $leaf setPlacementStatus PLACED
    lappend added $leaf
    touch $net
    puts $changes "added $name sg13g2_buf_16 (tck leaf of [llength $group] registers)"
    incr index
}

# The leaf and branch buffers are legalized alone.
set leaf_names {}
foreach inst $added {
    if {[string match clkbuf_eco_* [$inst getName]]} {
        dict set leaf_names [$inst getName] 1
    }
}
set unchanged {}
foreach inst [$block getInsts] {
    if {![dict exists $leaf_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Nets whose pins changed lose their wires for the routing round.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

puts $changes [format "cells added %d  removed %d  unloaded removed %d  nets rerouted %d" \
    [llength $added] [llength $patch_removed] $swept [dict size $touched]]
close $changes

write_def $build/${stage}.def
write_verilog $build/${stage}.v
