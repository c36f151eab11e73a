# ---------------------------------------------------------------------------
# drop_network.tcl   Supply networks of the layout for drop analysis
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out   $::env(DROP_OUT)
file mkdir $out

# Sheet and cut resistances, as the solver will use them
set handle [open $out/resistance.txt w]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        puts $handle [format "%-10s %s" [$layer getName] [$layer getResistance]]
    }
}
close $handle

# Supplies at the typical corner
set supply $::env(DROP_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Power of each instance on the workload, from the sign-off's power run.
# A small negative figure (a diode's internal power) counts as none.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $::env(DROP_POWER)]
gets $handle header
set powered 0
set total   0.0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage watts
    if {![dict exists $instances $name]} {
        error "drop network: instance $name of the power list is not in the layout"
    }
    set watts [expr {max(0.0, $watts)}]
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
    incr powered
    set total [expr {$total + $watts}]
}
close $handle
puts [format "drop network: %d instances, %.2f mW" $powered [expr {$total * 1e3}]]

# Shapes that name the parts of the path: TopMetal2 lines and fingers, and
# the macros, whose straps and pins are kept apart from the cells' stacks
set die [$block getDieArea]
set handle [open $out/shapes.txt w]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                puts $handle "tm2 $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $handle

# Feed points: each is a square of its finger's narrower side at the die
# edge, kept inside the finger, as the sign-off's drop check feeds the grid
# there. The net's pins become plain wires, and the feed points its pins.
proc feed_box {net layer x y} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                set side [expr {min([$box getDX], [$box getDY])}]
                set x0 [expr {min(max($x - $side / 2, [$box xMin]), [$box xMax] - $side)}]
                set y0 [expr {min(max($y - $side / 2, [$box yMin]), [$box yMax] - $side)}]
                return [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]
            }
        }
    }
    error "drop network: no $layer wire of [$net getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

set feeds {}
set handle [open $::env(DROP_SOURCES)]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 4} {
        lappend feeds $line
    }
}
close $handle
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes {}
    foreach feed $feeds {
        lassign $feed feed_net layer x y
        if {$feed_net eq $net_name} {
            lappend boxes [list $layer {*}[feed_box $net $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]]
        }
    }
    if {![llength $boxes]} {
        error "drop network: no feed point of $net_name"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${net_name}_feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        puts [format "drop network: %s fed on %s at (%.3f %.3f) to (%.3f %.3f) um" $net_name $layer \
            [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
    $pin setPlacementStatus FIRM
}

# The solver's own figure, and its network for the shares
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
    write_pg_spice -net $net_name $out/$net_name.sp
}

