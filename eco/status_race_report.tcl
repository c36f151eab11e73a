# ---------------------------------------------------------------------------
# status_race_report.tcl   Core reset against cleared BIST result at the TAP
# ---------------------------------------------------------------------------

# When rst_n falls, the core reset tree clears the BIST controller's done,
# pass and fail, and carries the reset to the TAP's own synchronizer. The
# TAP loads pass and fail once the synchronized done is high, and shows them
# only if done and the reset, sampled at the load edge, are still seen
# high. A cleared pass or fail that reached the TAP's result registers ahead
# of both the reset and the cleared done could therefore be shown. This
# report gives, at one corner, when each reaches the TAP after the core
# reset synchronizer's output falls.

source $::env(FLOW_DIR)/settings.tcl
set corner $::env(REPORT_CORNER)
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)

# Clocks and the mode's derates only, since the crossing's hold is false in
# the constraints and its shortest paths would not be timed.
create_clock -name clk -period 6.43 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

proc one_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "status race report: pin $name not found once"
    }
    return $pin
}

# Falling arrival at a pin of the reset tree, after the synchronizer's fall
set origin [one_pin {u_core_reset.stable$_DFF_PN0_/Q}]
proc tree_delay {pin kind} {
    global origin
    set arrival [get_property $pin arrival_${kind}_fall]
    set start [get_property $origin arrival_${kind}_fall]
    if {$arrival eq "" || $start eq "" || $arrival < $start} {
        error "status race report: no falling arrival at [get_full_name $pin]"
    }
    return [expr {$arrival - $start}]
}

# Falling output of a register cleared at its reset pin; the clear arcs are
# not in the timing graph, so the delay is taken from the arc's calculation.
proc clear_delay {cell kind} {
    with_output_to_variable text {
        report_dcalc -from [one_pin $cell/RESET_B] -to [one_pin $cell/Q] -digits 4
    }
    set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
    if {![llength $delays]} {
        error "status race report: no clear arc on $cell"
    }
    set delay [lindex $delays 1]
    if {$kind eq "min"} {
        return [expr {0.95 * $delay}]
    }
    return [expr {1.05 * $delay}]
}

# Falling output to the TAP's register input
proc data_delay {cell to kind} {
    set paths [find_timing_paths -fall_through [one_pin $cell/Q] -to [one_pin $to] \
        -path_delay $kind -unconstrained]
    if {[llength $paths] != 1} {
        error "status race report: no path from $cell to $to"
    }
    set points [get_property [lindex $paths 0] points]
    set start ""
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq [get_full_name [one_pin $cell/Q]]} {
            set start [get_property $point arrival]
        }
    }
    if {$start eq ""} {
        error "status race report: path from $cell misses its output"
    }
    return [expr {[get_property [lindex $points end] arrival] - $start}]
}

# A cleared register's value at the TAP: tree, clear and data
proc cleared_at_tap {cell to kind} {
    set tree [tree_delay [one_pin $cell/RESET_B] $kind]
    return [list [expr {$tree + [clear_delay $cell $kind] + [data_delay $cell $to $kind]}] $tree]
}

set reset_tap [tree_delay [one_pin {u_tap.u_core_reset_sync.meta$_DFF_PN0_/D}] max]
lassign [cleared_at_tap {u_bist.status_done$_DFFE_PP0P_} {u_tap.u_status_sync.meta[0]$_DFF_PN0_/D} max] \
    done_tap done_tree

set result_tap 1e9
set result_name ""
set result_tree 0
set bits [list [list {u_bist.status_pass$_DFFE_PP0P_} {u_tap.result_pass$_DFFE_PN0P_/D}]]
for {set bit 0} {$bit < 23} {incr bit} {
    lappend bits [list "u_bist.status_fail\[$bit\]\$_DFFE_PP0P_" "u_tap.result_fail\[$bit\]\$_DFFE_PN0P_/D"]
}
foreach pair $bits {
    lassign [cleared_at_tap {*}$pair min] arrival tree
    if {$arrival < $result_tap} {
        set result_tap $arrival
        set result_name [lindex $pair 0]
        set result_tree $tree
    }
}

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-6s %10s %10s %10s %10s %10s %10s  %s" corner reset_late done_late \
    result_early tree_skew margin_rst margin_done earliest]
puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f  %s" $corner $reset_tap $done_tap \
    $result_tap [expr {$reset_tap - $result_tree}] [expr {$result_tap - $reset_tap}] \
    [expr {$result_tap - $done_tap}] $result_name]
close $report
