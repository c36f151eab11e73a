# ---------------------------------------------------------------------------
# scan_stitch.tcl   Stitch the scan chains in placement order
# ---------------------------------------------------------------------------

set scan_masters [dict values $scan_swap]
set db [ord::get_db]

# ---------------------------------------------------------------------------
# Clock of a register
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to a
# port, and returns the port with the polarity of the edge that reaches it.
proc clock_source {iterm} {
    set polarity rise
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "[$bterm getName]:$polarity"
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_(s?lgcp)_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {_(buf|dlygate4sd\d)_} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {_inv_} $master]} {
            set iterm [$inst findITerm A]
            set polarity [expr {$polarity eq "rise" ? "fall" : "rise"}]
        } else {
            error "scan: the clock of [[$iterm getInst] getName] passes through $master"
        }
    }
}

# ---------------------------------------------------------------------------
# Registers for the chain builder
# ---------------------------------------------------------------------------

set registers [open $build/scan_registers.txt w]
set domain_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set domain_of [$inst getName] [clock_source [$inst findITerm CLK]]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $scan_masters} {
        continue
    }
    set name [$inst getName]
    set domain [dict get $domain_of $name]
    if {$domain eq "none"} {
        error "scan: $name has no clock"
    }

    # A register fed by a tie cell or by another clock's register is a
    # synchronizer's first stage. One fed straight from the output of a
    # register on its own clock continues that register's shift path.
    set first_stage 0
    set shift_source -
    set driver [[$inst findITerm D] getNet]
    if {$driver ne "NULL"} {
        set driver [driver_of $driver]
    }
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        set source_master [[$source getMaster] getName]
        if {[regexp {_tie(hi|lo)$} $source_master]} {
            set first_stage 1
        } elseif {[dict exists $domain_of [$source getName]]} {
            if {[dict get $domain_of [$source getName]] ne $domain} {
                set first_stage 1
            } elseif {[[$driver getMTerm] getName] eq "Q"} {
                set shift_source [$source getName]
            }
        } elseif {[regexp {_(s?)df|_dl} $source_master]} {
            set first_stage 1
        }
    }

    # Places that the register's output already reaches, where a scan
    # connection can branch off, each with the cell that drives the net
    # there: the register itself (-) or a buffer of its output.
    set reach {}
    set nets {}
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        lappend nets [list $output -]
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry net feed
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $inst || ![$iterm isInputSignal]} {
                continue
            }
            set box [$sink getBBox]
            lappend reach [format "%.2f %.2f %s" \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $feed]
            if {[regexp {^sg13g2_buf_\d+$} [[$sink getMaster] getName]]} {
                set buffered [[$sink findITerm X] getNet]
                if {$buffered ne "NULL"} {
                    lappend nets [list $buffered [$sink getName]]
                }
            }
        }
    }
    set box [$inst getBBox]
    puts $registers [format "register %s %.2f %.2f %s %d %s %s" $name \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        $domain $first_stage $shift_source [join $reach " "]]
}
close $registers

exec $::env(PYTHON) $::env(FLOW_DIR)/scan_chains.py \
    --registers $build/scan_registers.txt \
    --plan      $build/floorplan_plan.json \
    --settings  $::env(FLOW_DIR)/floorplan.toml \
    --tcl       $build/scan_chains.tcl \
    --report    $build/scan_chains.rpt >@ stdout
source $build/scan_chains.tcl

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster $scan_lockup]
set buffer_master [$db findMaster sg13g2_buf_2]
set lockups 0
set chain_index 0

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc place_near {inst other} {
    set box [$other getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

foreach chain $scan_chains {
    lassign $chain scan_in scan_out members
    set bterm [$block findBTerm $scan_in]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $scan_in]
        $bterm connect $net
    }
    set previous NULL

    foreach member $members {
        lassign $member kind name feed
        set inst [$block findInst $name]
        if {$kind eq "register" && $feed ne "-"} {
            set net [[[$block findInst $feed] findITerm X] getNet]
        }
        if {$kind eq "lockup"} {
            # The latch is open while the launching clock is low, so it
            # holds the launched bit through the other clock's rising edge.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$lockups"]
            set high [new_net "scan_lockup_high_$lockups"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [new_net "scan_lockup_q_$lockups"]
            [$latch findITerm Q] connect $net
            place_near $latch $previous
            place_near $tie $previous
            incr lockups
            continue
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }

    # The scan output is tied low until now. A buffer drives the port from
    # the last register, and the old driver goes if it drives nothing else.
    set bterm [$block findBTerm $scan_out]
    set port_net [$bterm getNet]
    set loads 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$port_net getBTerms]] > 1} {
        $bterm disconnect
        set port_net [new_net "scan_out_port_$chain_index"]
        $bterm connect $port_net
    } else {
        set old_driver [driver_of $port_net]
        if {$old_driver ne "NULL"} {
            $old_driver disconnect
            set old_inst [$old_driver getInst]
            set drives 0
            foreach iterm [$old_inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    incr drives
                }
            }
            if {$drives == 0} {
                odb::dbInst_destroy $old_inst
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    place_near $buffer $previous
    incr chain_index
}
global_connect
puts "scan: [llength $scan_chains] chains stitched with $lockups lockup latches"

# ---------------------------------------------------------------------------
# Scan ports at their chains
# ---------------------------------------------------------------------------

foreach {name x} $scan_port_plan {
    place_pin -pin_name $name -layer $scan_port_layer -location [list $x 0] \
        -pin_size {0.48 0.48} -force_to_die_boundary
}
