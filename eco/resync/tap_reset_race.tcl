# ---------------------------------------------------------------------------
# tap_reset_race.tcl   Test reset copy against the start toggle's fall
# ---------------------------------------------------------------------------

# When trst_n falls, the reset synchronizer's output in the clk domain falls
# into the BIST controller's two-stage synchronizer, and the TAP's start
# toggle falls into the three stages of the start path. The start compare is
# gated before the toggle's fall reaches it as long as the copy's first
# stage takes the fall no later than one clk edge after the toggle's first
# stage does. This report gives, at one corner, the copy late and the toggle
# early at their first stages, each against its own clock pin, and the
# margin to one period less the setup and hold of those stages.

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

set period 6.43
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock tck [get_ports trst_n]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

proc one_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "tap reset race: pin $name not found once"
    }
    return $pin
}

# Falling arrival of trst_n at a reset pin
proc tree_delay {pin kind} {
    set arrival [get_property $pin arrival_${kind}_fall]
    if {$arrival eq ""} {
        error "tap reset race: no falling arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Falling output of a register cleared at its reset pin; the clear arcs are
# not in the timing graph, so the delay is taken from the arc's calculation.
proc clear_delay {cell kind} {
    with_output_to_variable text {
        report_dcalc -from [one_pin $cell/RESET_B] -to [one_pin $cell/Q] -digits 4
    }
    set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
    if {![llength $delays]} {
        error "tap reset race: no clear arc on $cell"
    }
    set delay [lindex $delays 1]
    if {$kind eq "min"} {
        return [expr {0.95 * $delay}]
    }
    return [expr {1.05 * $delay}]
}

# Falling output to a synchronizer's input
proc data_delay {cell to kind} {
    set paths [find_timing_paths -fall_through [one_pin $cell/Q] -to [one_pin $to] \
        -path_delay $kind -unconstrained]
    if {[llength $paths] != 1} {
        error "tap reset race: no path from $cell to $to"
    }
    set points [get_property [lindex $paths 0] points]
    set start ""
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq [get_full_name [one_pin $cell/Q]]} {
            set start [get_property $point arrival]
        }
    }
    if {$start eq ""} {
        error "tap reset race: path from $cell misses its output"
    }
    return [expr {[get_property [lindex $points end] arrival] - $start}]
}

proc fall_at {cell to kind} {
    set tree [tree_delay [one_pin $cell/RESET_B] $kind]
    set clear [clear_delay $cell $kind]
    set data [data_delay $cell $to $kind]
    return [list [expr {$tree + $clear + $data}] $tree $clear $data]
}

# Rising clk at a register's clock pin
proc clock_at {register kind} {
    set arrival [get_property [one_pin $register/CLK] arrival_${kind}_rise]
    if {$arrival eq ""} {
        error "tap reset race: no clk arrival at $register/CLK"
    }
    return $arrival
}

# Setup or hold of a register's data pin, the larger of its two data
# edges, from the check arcs' calculation
proc check_value {register which} {
    set kind [expr {$which eq "hold" ? "-min" : "-max"}]
    with_output_to_variable text {
        report_dcalc -from [one_pin $register/CLK] -to [one_pin $register/D] $kind -digits 4
    }
    if {![regexp -nocase "Arc type: $which" $text]} {
        error "tap reset race: no $which arc at $register/D"
    }
    set values [regexp -all -inline {Check = (-?[0-9.]+)} $text]
    if {![llength $values]} {
        error "tap reset race: no $which check at $register/D"
    }
    set largest ""
    foreach {match value} $values {
        if {$largest eq "" || $value > $largest} {
            set largest $value
        }
    }
    return $largest
}

set copy_source  {u_tap_reset.stable$_DFF_PN0_}
set copy_stage   {u_bist.u_tap_sync.meta$_DFF_PP0_}
set toggle       {u_tap.start_toggle$_DFFE_PN0P_}
set toggle_stage {u_bist.u_start_sync.meta$_DFF_PP0_}

# Bad input: the copy's wire into its first stage made longer by
# REPORT_COPY_DELAY (ns), so that the check of the margin is seen to fail
set copy_sink [one_pin $copy_stage/D]
if {[info exists ::env(REPORT_COPY_DELAY)] && $::env(REPORT_COPY_DELAY) ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $copy_sink] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "tap reset race: no single driver of the copy's first stage"
    }
    set wire [get_timing_edges -from $driver -to $copy_sink]
    foreach kind {min max} {
        set delay [expr {[get_property $wire delay_${kind}_fall] + $::env(REPORT_COPY_DELAY)}]
        set_assigned_delay -net -fall -$kind -from $driver -to $copy_sink $delay
    }
}

lassign [fall_at $copy_source $copy_stage/D max] copy_late copy_tree copy_clear copy_data
lassign [fall_at $toggle $toggle_stage/D min] toggle_early toggle_tree toggle_clear toggle_data
set copy_clock   [clock_at $copy_stage min]
set toggle_clock [clock_at $toggle_stage max]
set setup [check_value $copy_stage setup]
set hold  [check_value $toggle_stage hold]

# The copy's lead on the toggle, each against its stage's clock, and the
# room that one period leaves it
set lag    [expr {($copy_late - $copy_clock) - ($toggle_early - $toggle_clock)}]
set room   [expr {$period - $setup - $hold}]
set margin [expr {$room - $lag}]

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-6s %8s %8s %8s %8s   %8s %8s %8s %8s   %8s %8s" corner copy tree clear data \
    toggle tree clear data clk_copy clk_tgl]
puts $report [format "%-6s %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f" $corner \
    $copy_late $copy_tree $copy_clear $copy_data $toggle_early $toggle_tree $toggle_clear $toggle_data \
    $copy_clock $toggle_clock]
puts $report [format "%-6s lag %.3f ns, room %.3f ns (period %.2f, setup %.3f, hold %.3f)" $corner \
    $lag $room $period $setup $hold]
if {$margin < 0} {
    puts $report [format "fail  %s: the copy reaches its first stage %.3f ns too late against the toggle" \
        $corner [expr {-$margin}]]
} else {
    puts $report [format "pass  %s: margin %.3f ns" $corner $margin]
}
close $report
