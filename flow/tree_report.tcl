# ---------------------------------------------------------------------------
# tree_report.tcl   Clock arrival, skew and slack of each corner
# ---------------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late
proc rising_clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 4 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {($early + $late) / 2}]
}

# Mean arrival at the macros' clock pins and its lead on the registers
proc macro_clock_lead {corner} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "direction == input && is_clock"]
    set arrivals [lmap pin $pins {rising_clock_arrival $pin $corner}]
    set macro [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set registers [mean_clock_arrival clk $corner]
    return [list [expr {$registers - $macro}] $registers $macro \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Earliest, mean and latest rising arrival at a clock's registers
proc register_clock_arrival {clock corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
            lappend arrivals [rising_clock_arrival $pin $corner]
        }
    }
    return [list [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]]
}

set report $build/${report_stage}

# ---------------------------------------------------------------------------
# Summary by corner
# ---------------------------------------------------------------------------

set summary [open $report.corners w]
puts $summary [format "%-6s %9s %9s %9s   %9s %9s %9s %9s %9s" corner setup_wns setup_tns \
    hold_wns registers macros macro_min macro_max lead]
foreach corner {slow fast} {
    lassign [macro_clock_lead $corner] lead registers macro earliest latest
    puts $summary [format "%-6s %9.3f %9.3f %9.3f   %9.3f %9.3f %9.3f %9.3f %9.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] $registers $macro $earliest $latest $lead]
}
puts $summary ""
puts $summary [format "%-6s %-9s %9s %9s %9s %9s" corner clock earliest mean latest spread]
foreach corner {slow fast} {
    foreach clock {clk ring_clk tck} {
        lassign [register_clock_arrival $clock $corner] earliest mean latest
        puts $summary [format "%-6s %-9s %9.3f %9.3f %9.3f %9.3f" $corner $clock \
            $earliest $mean $latest [expr {$latest - $earliest}]]
    }
}
close $summary

# ---------------------------------------------------------------------------
# Latency and skew of every clock
# ---------------------------------------------------------------------------

file delete $report.clocks
foreach corner {slow fast} {
    set handle [open $report.clocks a]
    puts $handle "Corner $corner"
    close $handle
    report_clock_latency -scenes $corner -digits 3 >> $report.clocks
    report_clock_skew -setup -scenes $corner -digits 3 >> $report.clocks
    report_clock_skew -hold -scenes $corner -digits 3 >> $report.clocks
}
