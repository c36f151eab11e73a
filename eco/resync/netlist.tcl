# ---------------------------------------------------------------------------
# netlist.tcl   Test reset synchronizer and late start stage, release 1.4
# ---------------------------------------------------------------------------

set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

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

proc cell_named {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "netlist: no cell $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "netlist: no pin [$inst getName]/$pin"
    }
    return $term
}

proc net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "netlist: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "netlist: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# Fill goes now and comes back with the routing stage.
remove_fillers

# ---------------------------------------------------------------------------
# Present cells
# ---------------------------------------------------------------------------

set start_sync [cell_named {u_bist.u_start_sync.q$_DFF_PP0_}]
set start_seen [cell_named {u_bist.start_seen$_DFF_PP0_}]
set tap_stable [cell_named {u_tap_reset.stable$_DFF_PN0_}]

# The test reset's copy leaves the reset synchronizer through the gate that
# adds the scan bypass. That gate's output net carries the copy to every
# load in the BIST controller, through buffers where the layout has them.
set stable_net [net_of $tap_stable Q]
set copy_gate ""
foreach term [$stable_net getITerms] {
    set inst [$term getInst]
    if {$inst ne $tap_stable && [$term isInputSignal]} {
        if {$copy_gate ne ""} {
            error "netlist: the test reset synchronizer's output has more than one load"
        }
        set copy_gate $inst
    }
}
if {$copy_gate eq ""} {
    error "netlist: the test reset synchronizer's output has no load"
}
set copy_pin ""
foreach term [$copy_gate getITerms] {
    if {[$term isOutputSignal]} {
        set copy_pin $term
    }
}
set copy_net [$copy_pin getNet]

# Synthesis may merge the scan bypass's OR with the first gate of its loads,
# as an inverting gate whose net then carries the copy's inverse.
set copy_master [[$copy_gate getMaster] getName]
if {[regexp {^sg13g2_(a21oi|o21ai|nor2|nand2|inv)_} $copy_master]} {
    set inverted 1
} elseif {[regexp {^sg13g2_(a21o|or2|buf)_} $copy_master]} {
    set inverted 0
} else {
    error "netlist: the copy gate's cell $copy_master is of no known sense"
}
puts $changes "test reset copy: [$copy_gate getName] ($copy_master) drives [$copy_net getName]\
    with [expr {[llength [$copy_net getITerms]] - 1}] loads, inverted $inverted"

# ---------------------------------------------------------------------------
# New registers
# ---------------------------------------------------------------------------

# Scan registers like their neighbours, on the start synchronizer's scan
# enable. Its clock leaf is full, so the new registers get a leaf of their
# own, a copy of that leaf's buffer on the same branch, which leaves the
# present sinks' loads as they were.
set register_master [[$start_sync getMaster] getName]
set enable_net [net_of $start_sync SCE]

proc sibling {driver name net_name} {
    global block changes
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set parent [[$driver findITerm A] getNet]
    set net [new_net $net_name]
    $net setSigType [[[$driver findITerm X] getNet] getSigType]
    [pin_of $copy A] connect $parent
    [pin_of $copy X] connect $net
    touch $parent
    puts $changes "added $name [[$driver getMaster] getName] (beside [$driver getName], on [$parent getName])"
    return [list $copy $net $parent]
}
set leaf_driver  [[[net_of $start_sync CLK] getFirstOutput] getInst]
if {![string match clkbuf_leaf_* [$leaf_driver getName]]} {
    error "netlist: the start synchronizer's clock is not on a tree leaf"
}
lassign [sibling $leaf_driver clkbuf_leaf_resync_clk clknet_leaf_resync_clk] leaf_buffer clock_net clock_parent

# The reset leaf of the start synchronizer is full too. A buffer of the
# leaf's own kind hangs on it and takes the controller's registers of that
# leaf with the new ones.
set reset_leaf [net_of $start_sync RESET_B]
set reset_driver [[$reset_leaf getFirstOutput] getInst]
set reset_buffer [odb::dbInst_create $block [$reset_driver getMaster] rst_n_sync_tree_resync]
set reset_net [new_net rst_n_sync_tree_resync_out]
$reset_net setSigType [$reset_leaf getSigType]
[pin_of $reset_buffer A] connect $reset_leaf
[pin_of $reset_buffer X] connect $reset_net
set moved_resets {}
foreach term [$reset_leaf getITerms] {
    set inst [$term getInst]
    if {[string match u_bist.* [$inst getName]] && [[$term getMTerm] getName] eq "RESET_B"} {
        lappend moved_resets $term
    }
}
foreach term $moved_resets {
    $term disconnect
    $term connect $reset_net
    puts $changes "reset of [[$term getInst] getName] moved to rst_n_sync_tree_resync_out"
}
touch $reset_leaf
touch $reset_net
puts $changes "added rst_n_sync_tree_resync [[$reset_driver getMaster] getName] (on [$reset_leaf getName])"

set added {}
foreach name {u_bist.start_late$_DFF_PP0_ u_bist.u_tap_sync.meta$_DFF_PP0_ u_bist.u_tap_sync.q$_DFF_PP0_} {
    set inst [odb::dbInst_create $block [$db findMaster $register_master] $name]
    if {$inst eq "NULL"} {
        error "netlist: cell $name not created"
    }
    [pin_of $inst CLK] connect $clock_net
    [pin_of $inst RESET_B] connect $reset_net
    [pin_of $inst SCE] connect $enable_net
    lappend added $inst
    puts $changes "added $name $register_master"
}
lassign $added start_late tap_meta tap_run
lappend added $leaf_buffer $reset_buffer
foreach net [list $clock_net $reset_net $enable_net] {
    touch $net
}

# Late start stage: the synchronizer's output moves to a net of its own,
# and the new register drives the net that it drove, so that the start
# compare, the copy register and its scan input all take the late stage.
set sync_net [net_of $start_sync Q]
set early_net [new_net u_bist.start_sync_early]
[pin_of $start_sync Q] disconnect
[pin_of $start_sync Q] connect $early_net
[pin_of $start_late D] connect $early_net
[pin_of $start_late SCD] connect $early_net
[pin_of $start_late Q] connect $sync_net
touch $sync_net
touch $early_net

# Test reset synchronizer: the copy gate now drives its first stage alone,
# and the second stage drives the net that carried the copy, each through an
# inverter where that net carries the inverse. The chain runs on from the
# late start stage through both stages.
set gate_net [new_net u_bist.u_tap_sync.gate]
$copy_pin disconnect
$copy_pin connect $gate_net
touch $gate_net
touch $copy_net

set meta_net [new_net u_bist.u_tap_sync.meta]
[pin_of $tap_meta Q] connect $meta_net
[pin_of $tap_run D] connect $meta_net
[pin_of $tap_run SCD] connect $meta_net
touch $meta_net

if {$inverted} {
    set inverter_master [$db findMaster sg13g2_inv_1]
    set copy_in [odb::dbInst_create $block $inverter_master u_bist.u_tap_sync.copy_in]
    set copy_out [odb::dbInst_create $block $inverter_master u_bist.u_tap_sync.copy_out]
    set first_net [new_net u_bist.u_tap_sync.d]
    set run_net [new_net u_bist.tap_run]
    [pin_of $copy_in A] connect $gate_net
    [pin_of $copy_in Y] connect $first_net
    [pin_of $copy_out A] connect $run_net
    [pin_of $copy_out Y] connect $copy_net
    touch $first_net
    touch $run_net
    lappend added $copy_in $copy_out
    puts $changes "added u_bist.u_tap_sync.copy_in sg13g2_inv_1 (the copy gate's inverse into the first stage)"
    puts $changes "added u_bist.u_tap_sync.copy_out sg13g2_inv_1 (the second stage's inverse to the copy's loads)"
} else {
    set first_net $gate_net
    set run_net $copy_net
}
[pin_of $tap_meta D] connect $first_net
[pin_of $tap_run Q] connect $run_net

set seen_scan [pin_of $start_seen SCD]
if {[$seen_scan getNet] ne $sync_net} {
    error "netlist: the start copy's scan input is not on the start synchronizer's output"
}
$seen_scan disconnect
$seen_scan connect $run_net
[pin_of $tap_meta SCD] connect $sync_net

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells on its nets,
# leaving out the clock branch, the start synchronizer's reset leaf and the
# scan enable.
proc neighbour_centre {inst skip} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $skip [$net getName]] >= 0} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set trees [list [$clock_parent getName] [$reset_leaf getName] [$enable_net getName]]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set centre [neighbour_centre $inst $trees]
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

# Only the new cells move in legalization.
global_connect
set unchanged {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $changes [format "placed %s at %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Nets whose pins changed lose their wires for the routing stage.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

puts $changes [format "cells added %d  nets rerouted %d" [llength $added] [dict size $touched]]
close $changes

write_def $build/${stage}.def
write_verilog $build/${stage}.v
