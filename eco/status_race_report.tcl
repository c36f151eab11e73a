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

# Bad input: the core reset's wire into the TAP's synchronizer made longer
# by REPORT_RESET_DELAY (ns), so that the check of the margin is seen to fail
set reset_sink [one_pin {u_tap.u_core_reset_sync.meta$_DFF_PN0_/D}]
if {[info exists ::env(REPORT_RESET_DELAY)] && $::env(REPORT_RESET_DELAY) ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $reset_sink] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "status race report: no single driver of the TAP's core reset"
    }
    set wire [get_timing_edges -from $driver -to $reset_sink]
    foreach kind {min max} {
        set delay [expr {[get_property $wire delay_${kind}_fall] + $::env(REPORT_RESET_DELAY)}]
        set_assigned_delay -net -fall -$kind -from $driver -to $reset_sink $delay
    }
}

set reset_tap [tree_delay $reset_sink max]
lassign [cleared_at_tap {u_bist.status_done$_DFFE_PP0P_} {u_tap.u_status_sync.meta[0]$_DFF_PN0_/D} max] \
    done_tap done_tree

# Rising tck at a TAP register's clock pin, through the propagated tree
proc tck_arrival {register kind} {
    set arrival [get_property [one_pin $register/CLK] arrival_${kind}_rise]
    if {$arrival eq ""} {
        error "status race report: no tck arrival at $register/CLK"
    }
    return $arrival
}

# A register's tck path back to the port, as pins with the edge that each
# carries, leaf first
proc tck_path {register} {
    set pin [one_pin $register/CLK]
    set edge rise
    set path {}
    while {1} {
        lappend path [list [get_full_name $pin] $edge]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]] == 1 \
                && [get_full_name [get_ports -of_objects $net]] eq "tck"} {
            return $path
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "status race report: tck path of $register lost at [get_full_name $pin]"
        }
        lappend path [list [get_full_name $driver] $edge]
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1 || [llength $path] > 100} {
            error "status race report: tck path of $register through [get_full_name $driver] not followed"
        }
        set sense [get_property [get_timing_edges -from $inputs -to $driver] sense]
        if {$sense eq "negative_unate"} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } elseif {$sense ne "positive_unate"} {
            error "status race report: tck path through [get_full_name $driver] is $sense"
        }
        set pin $inputs
    }
}

# The last pin of the tck tree that two registers share, with the late less
# early arrival there
proc common_credit {first second} {
    set shared {}
    foreach point [tck_path $second] {
        dict set shared [lindex $point 0] [lindex $point 1]
    }
    foreach point [tck_path $first] {
        lassign $point name edge
        if {[dict exists $shared $name]} {
            set pin [get_pins $name]
            set late  [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {$late eq "" || $early eq ""} {
                error "status race report: no tck arrival at $name"
            }
            return [list $name [expr {$late - $early}]]
        }
    }
    error "status race report: $first and $second share no tck path"
}

# The reset is judged late and its synchronizer clocked early, each result
# bit early and its register clocked late. The derating of the tck tree that
# both registers share is then counted on both sides, so its late less early
# arrival at the last common pin is given back, as in clock reconvergence
# pessimism removal.
set sync_register {u_tap.u_core_reset_sync.meta$_DFF_PN0_}
set tck_sync [tck_arrival $sync_register min]
set reset_clocked [expr {$reset_tap - $tck_sync}]

set bits [list [list {u_bist.status_pass$_DFFE_PP0P_} {u_tap.result_pass$_DFFE_PN0P_}]]
for {set bit 0} {$bit < 23} {incr bit} {
    lappend bits [list "u_bist.status_fail\[$bit\]\$_DFFE_PP0P_" "u_tap.result_fail\[$bit\]\$_DFFE_PN0P_"]
}

# Per result bit: data and clock at its register
set rows {}
foreach pair $bits {
    lassign $pair source register
    lassign [cleared_at_tap $source $register/D min] arrival tree
    set tck_result [tck_arrival $register max]
    lassign [common_credit $register $sync_register] common credit
    set margin [expr {($arrival - $tck_result) - $reset_clocked + $credit}]
    lappend rows [list $register $arrival $tree $tck_result $margin $common $credit]
}

set earliest [lindex [lsort -real -index 1 $rows] 0]
set worst    [lindex [lsort -real -index 4 $rows] 0]
lassign $earliest earliest_name result_tap result_tree
lassign $worst worst_name worst_arrival worst_tree tck_result margin

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-6s %10s %10s %10s %10s %10s %10s  %s" corner reset_late done_late \
    result_early tree_skew margin_rst margin_done earliest]
puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f  %s" $corner $reset_tap $done_tap \
    $result_tap [expr {$reset_tap - $result_tree}] [expr {$result_tap - $reset_tap}] \
    [expr {$result_tap - $done_tap}] $earliest_name]
puts $report ""

# Per result bit, against the tck arrival at each register
puts $report [format "%-6s %-34s %10s %10s %10s %10s %10s %10s  %s" corner register result_early \
    tck_late reset_late tck_early credit margin_clk common]
foreach row $rows {
    lassign $row register arrival tree tck bit_margin common credit
    puts $report [format "%-6s %-34s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f  %s" $corner $register \
        $arrival $tck $reset_tap $tck_sync $credit $bit_margin $common]
}
puts $report ""

# Verdict against the specification's margin
if {[info exists ::env(REPORT_MARGIN)]} {
    set limit $::env(REPORT_MARGIN)
    if {$margin < 0} {
        puts $report [format "fail  %s: %s captures the cleared result %.3f ns before the core reset" \
            $corner $worst_name [expr {-$margin}]]
    } elseif {$margin < $limit} {
        puts $report [format "fail  %s: margin_clk %.4f ns at %s, under %.3f ns" $corner $margin $worst_name $limit]
    } else {
        puts $report [format "pass  %s: margin_clk %.4f ns at %s, at least %.3f ns" $corner $margin $worst_name $limit]
    }
}
close $report
