# ---------------------------------------------------------------------------
# clock_leaves.tcl   Clock leaf drivers to upsize for typical-corner slew
# ---------------------------------------------------------------------------

# The sign-off holds every register's clock pin to 150 ps of slew at the
# typical corner, which the flow does not time. The ECO's wires raised a
# long leaf of release 1.0 to 150.1 ps there (g_engine[1]'s q_head[12]).
# This session times the routed ECO layout at the typical corner and lists
# the leaf drivers to upsize, one size at a time, until every clock sink is
# 10% inside the limit. The next stage swaps and legalizes them.
source $::env(FLOW_DIR)/settings.tcl

set slew_target [expr {0.9 * 0.150}]

foreach lef $lef_files {
    read_lef $lef
}
foreach file $liberty(slow) {
    set typical [string map {_slow_1p08V_125C. _typ_1p20V_25C.} $file]
    if {$typical eq $file} {
        error "clock leaves: no typical view can be named after $file"
    }
    read_liberty $typical
}
read_def $::env(FLOW_BUILD)/$::env(ECO_INPUT)

# Extraction as the flow's, at nominal capacitance
set cut_resistance {
    Cont      22.0
    Via1      20.0
    Via2      20.0
    Via3      20.0
    Via4      20.0
    TopVia1    4.0
    TopVia2    2.2
}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$::env(ECO_STAGE)_typical.spef
read_spef $::env(FLOW_BUILD)/$::env(ECO_STAGE)_typical.spef

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Sinks over the target
# ---------------------------------------------------------------------------

# Clock pins of registers, latches and macros: inputs that a clock reaches
# on cells that are not buffers, inverters or clock gates
proc slow_sinks {} {
    global slew_target
    set sinks {}
    set count 0
    set worst 0
    foreach pin [get_pins -hierarchical -filter "direction == input"] {
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp|clkbuf|clkinv)} $master]} {
            continue
        }
        incr count
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_target} {
            lappend sinks $pin
        }
    }
    if {!$count} {
        error "clock leaves: no clock sinks"
    }
    puts [format "clock sinks %d, worst slew %.4f ns, %d over %.3f ns" $count $worst \
        [llength $sinks] $slew_target]
    return $sinks
}

set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set swaps {}
for {set round 1} {$round <= 4} {incr round} {
    set sinks [slow_sinks]
    if {![llength $sinks]} {
        break
    }
    set drivers {}
    foreach pin $sinks {
        puts [format "round %d: %s %.4f ns" $round [get_full_name $pin] [get_property $pin slew_max]]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock leaves: [get_full_name $pin] has no single driver"
        }
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    foreach name [dict keys $drivers] {
        set master [get_property [get_cells $name] ref_name]
        set size [lsearch -exact $sizes $master]
        if {$size < 0 || $size == [llength $sizes] - 1} {
            error "clock leaves: $name ($master) cannot be upsized"
        }
        set larger [lindex $sizes [expr {$size + 1}]]
        replace_cell [get_cells $name] $larger
        dict set swaps $name $larger
        puts "round $round: $name $master -> $larger"
    }
}
set left [slow_sinks]
if {[llength $left]} {
    error "clock leaves: [llength $left] clock pins still over [format %.3f $slew_target] ns"
}

set out [open $::env(FLOW_BUILD)/$::env(ECO_STAGE).swaps w]
dict for {name master} $swaps {
    puts $out "$name $master"
}
close $out
puts "clock leaves: [dict size $swaps] drivers upsized, every clock pin within [format %.3f $slew_target] ns"
