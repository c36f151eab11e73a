# ---------------------------------------------------------------------------
# reset_tree_report.tcl   Depth, arrival, slew and slack of the reset trees
# ---------------------------------------------------------------------------

# REPORT_SPEF gives extracted parasitics as "slow=FILE fast=FILE"; without it
# the wires are estimated from the placement, and the report says so.
set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

unset_clock_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set spef_files {}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach pair $::env(REPORT_SPEF) {
        if {![regexp {^(slow|fast)=(.+)$} $pair -> corner file]} {
            error "REPORT_SPEF takes slow=FILE and fast=FILE, not '$pair'"
        }
        if {![file readable $file]} {
            error "no parasitics file $file"
        }
        dict set spef_files $corner $file
    }
    if {[lsort [dict keys $spef_files]] ne {fast slow}} {
        error "REPORT_SPEF gives [dict keys $spef_files], not both slow and fast"
    }
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
    }
    set parasitics "extracted ([join [dict values $spef_files] {, }])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reset trees
# ---------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]
}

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

proc reset_root {net} {
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind term
        if {$kind ne "cell" || ![is_repeater [$term getInst]]} {
            return $net
        }
        set input NULL
        foreach other [[$term getInst] getITerms] {
            if {[$other isInputSignal]} {
                set input [$other getNet]
            }
        }
        set net $input
    }
    return NULL
}

# Tie cells hold the reset pins of registers without a reset.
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

proc sta_pin {term} {
    get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

set roots {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {RESET_B SET_B} && [$term getNet] ne "NULL"} {
            set root [reset_root [$term getNet]]
            if {$root eq "NULL"} {
                error "[$inst getName]/[[$term getMTerm] getName] has no driver"
            }
            if {![constant_net $root]} {
                dict set roots [$root getName] $root
            }
        }
    }
}
if {![dict size $roots]} {
    error "no reset net found"
}

# Repeater outputs and sinks below a root, each sink with its depth
proc tree_of {root} {
    set drivers {}
    set sinks {}
    set front [list [list $root 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net depth
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend drivers $output
                        lappend front [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } else {
                lappend sinks [list $term $depth]
            }
        }
    }
    return [list $drivers $sinks]
}

# Every tree net must carry the extracted parasitics.
set unannotated {}
if {[dict size $spef_files]} {
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            dict set unannotated $name 1
        }
    }
}

# ---------------------------------------------------------------------------
# Timing by corner
# ---------------------------------------------------------------------------

# Latest and earliest release (rising) arrival at a pin, for each start
proc release_arrivals {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 4 $pin
    }
    set arrivals {}
    foreach line [split $text "\n"] {
        if {[regexp {^(.*) r (\S+):(\S+) f } $line -> start early late]} {
            dict set arrivals [string trim $start] [list $early $late]
        }
    }
    if {![dict size $arrivals]} {
        error "no arrival read at [get_full_name $pin] ($corner)"
    }
    return $arrivals
}

proc corner_slew {pin corner} {
    with_output_to_variable text {
        report_slews -corner $corner -digits 4 $pin
    }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew read at [get_full_name $pin] ($corner)"
    }
    expr {max($rise, $fall)}
}

# Worst slack of the checks that end at the pins, or "-" where none does
proc worst_slack {pins delay corner} {
    with_output_to_variable text {
        report_checks -to $pins -path_delay $delay -corner $corner -group_path_count 1 -format end \
            -digits 3
    }
    set worst {}
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    expr {$worst eq "" ? "-" : $worst}
}

proc format_number {value} {
    if {$value eq "-"} {
        return -
    }
    format %.3f $value
}

set report [open $build/${stage}.reset w]
puts $report "reset trees of $stage_input, mode [file rootname [file tail [lindex $::env(FLOW_SDC) 0]]],\
    parasitics $parasitics"
puts $report [format "%-14s %-6s %6s %7s %7s   %8s %8s %8s %6s   %9s %9s   %9s %9s" net corner \
    sinks levels buffers arrival delay_min delay_max skew sink_slew tree_slew recovery removal]

dict for {name root} $roots {
    lassign [tree_of $root] drivers sinks
    set depths [lmap sink $sinks {lindex $sink 1}]
    set levels [tcl::mathfunc::min {*}$depths]
    if {[tcl::mathfunc::max {*}$depths] != $levels} {
        set levels $levels-[tcl::mathfunc::max {*}$depths]
    }
    lassign [net_driver $root] kind term
    set root_pin [expr {$kind eq "port" ? [get_ports [$term getName]] : [sta_pin $term]}]
    set sink_pins [lmap sink $sinks {sta_pin [lindex $sink 0]}]
    set driver_pins [linsert [lmap output $drivers {sta_pin $output}] 0 $root_pin]
    foreach pin $driver_pins {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            error "no extracted parasitics on the net of [get_full_name $pin]"
        }
    }
    set tree_pins [concat $sink_pins [lmap output $drivers {
        get_pins -of_objects [get_cells -of_objects [sta_pin $output]] -filter "direction == input"}]]

    foreach corner {slow fast} {
        set root_arrivals [release_arrivals $root_pin $corner]
        set latest -inf
        set delay_min inf
        set delay_max -inf
        set sink_slew 0.0
        foreach pin $sink_pins {
            dict for {start times} [release_arrivals $pin $corner] {
                lassign $times early late
                if {$late ne "---"} {
                    set latest [expr {max($latest, $late)}]
                }
                if {[dict exists $root_arrivals $start]} {
                    lassign [dict get $root_arrivals $start] root_early root_late
                    if {$late ne "---" && $root_late ne "---"} {
                        set delay_max [expr {max($delay_max, $late - $root_late)}]
                        set delay_min [expr {min($delay_min, $late - $root_late)}]
                    }
                }
            }
            set sink_slew [expr {max($sink_slew, [corner_slew $pin $corner])}]
        }
        set tree_slew $sink_slew
        foreach pin $tree_pins {
            set tree_slew [expr {max($tree_slew, [corner_slew $pin $corner])}]
        }
        if {$delay_max == -inf} {
            error "no release arrival through the tree of $name at $corner"
        }
        puts $report [format "%-14s %-6s %6d %7s %7d   %8.3f %8.3f %8.3f %6.3f   %9.3f %9.3f   %9s %9s" \
            $name $corner [llength $sinks] $levels [llength $drivers] $latest $delay_min $delay_max \
            [expr {$delay_max - $delay_min}] $sink_slew $tree_slew \
            [format_number [worst_slack $sink_pins max $corner]] \
            [format_number [worst_slack $sink_pins min $corner]]]
    }
}
close $report
puts [exec cat $build/${stage}.reset]
