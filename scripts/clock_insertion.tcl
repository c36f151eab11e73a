# ---------------------------------------------------------------------------
# clock_insertion.tcl   Clock arrivals at the sinks, one corner and mode
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) w]

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------

# The flow times the slow and fast corners only. The typical views stand
# beside the slow ones in the same folders, under the kit's typical name.
if {$corner eq "typical"} {
    set libraries {}
    foreach file $liberty(slow) {
        set typical [string map {_slow_1p08V_125C. _typ_1p20V_25C.} $file]
        if {$typical eq $file} {
            error "no typical view can be named after $file"
        }
        lappend libraries $typical
    }
} else {
    set libraries $liberty($corner)
}

foreach lef $lef_files {
    read_lef $lef
}
foreach file $libraries {
    read_liberty $file
    puts $report "liberty $file"
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Port budgets count from the mean register arrival of the built tree, as in
# the sign-off. With scan_en free in scan shift, its paths to the ring_clk
# registers are among the crossings, and an ideal budget misreads their hold.
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A clock net left without parasitics would time as an ideal wire. Drivers
# with no load have none either, and are only counted.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
set clock_nets 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
        incr unannotated
        set pin [get_pins -quiet $driver]
        if {[llength $pin] && [llength [get_property $pin clocks]]} {
            incr clock_nets
            puts $report "unannotated_clock $driver"
        }
    }
}
puts $report "unannotated $unannotated clock $clock_nets"

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Rising-edge arrival of a clock at a pin, midway between early and late,
# from the clock's own edge at its port
proc arrival {clock pin} {
    with_output_to_variable text {
        report_arrival -digits 5 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
            %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc summary {kind clock pins} {
    set arrivals {}
    set named {}
    foreach pin $pins {
        set time [arrival $clock $pin]
        if {$time eq ""} {
            puts $::report "missing $clock [get_full_name $pin]"
            continue
        }
        lappend arrivals $time
        lappend named [list $time [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        return
    }
    set sorted [lsort -real -index 0 $named]
    puts $::report [format "sinks %s %s %d %.4f %.4f %.4f %s %s" $clock $kind [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals] \
        [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# Registers as the port budgets count them: rising-edge flip-flops, without
# the macros and the clock gates. Latches and the TAP's one falling-edge
# register are left out.
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set source [lindex [get_property $clock sources] 0]
    set port_time [arrival $name $source]
    puts $report [format "port %s %s" $name [expr {$port_time eq "" ? "none" : $port_time}]]

    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            lappend macros $pin
            continue
        }
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend registers $pin
        }
    }
    summary registers $name $registers
    summary macros $name $macros
}

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

# In scan shift the two clocks are one 40 ns clock at the ports, and the
# worst slack of the paths between them is what the chip may add as skew.
proc worst {from to delay} {
    with_output_to_variable text {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1 -digits 4
    }
    if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return none
}

if {$::env(CLOCK_CROSSINGS)} {
    foreach {from to} {clk ring_clk ring_clk clk} {
        puts $report "slack $from $to setup [worst $from $to max]"
        puts $report "slack $from $to hold [worst $from $to min]"
    }
}

puts $report "end"
close $report
