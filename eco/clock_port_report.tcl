# ---------------------------------------------------------------------------
# clock_port_report.tcl   Slew of the clk port net and worst tree pins
# ---------------------------------------------------------------------------

# REPORT_SPEF gives extracted parasitics as "slow=FILE fast=FILE"; without it
# the wires are estimated from the placement, and the report says so.
set stage_input $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
source $::env(FLOW_DIR)/load.tcl

# Slews on the clock nets are those of the built trees only when the clocks
# are propagated.
unset_clock_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]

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

# ---------------------------------------------------------------------------
# Port net and the buffer behind it
# ---------------------------------------------------------------------------

set sources [get_property [get_clocks clk] sources]
if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    error "clock clk does not start at one port"
}
set port     [lindex $sources 0]
set port_net [get_nets -of_objects $port]
set loads    [get_pins -of_objects $port_net -filter "direction == input"]

# The nets from the port to the trees' roots: the port net, and the net of a
# single buffer that the port drives
set nets [list $port_net]
if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} {
    lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] \
        -filter "direction == output"]]
}

set drivers [list [get_full_name $port]]
foreach net [lrange $nets 1 end] {
    lappend drivers [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
}
if {[dict size $spef_files]} {
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name] && $name in $drivers} {
            error "no extracted parasitics on the net driven by $name"
        }
    }
}

proc corner_slew {object corner} {
    with_output_to_variable text {
        report_slews -corner $corner -digits 4 $object
    }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew read at [get_full_name $object] ($corner)"
    }
    expr {max($rise, $fall)}
}

# Pins against their slew limit, worst first: {pin limit slew slack}
proc slew_checks {corner count args} {
    with_output_to_variable text {
        report_check_types -max_slew -scenes $corner -max_count $count -verbose -digits 4 {*}$args
    }
    set checks {}
    foreach {- pin limit slew slack} [regexp -all -inline \
        {Pin (\S+) [\^v] \(corner \S+\)\s+max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)\s+-+\s+Slack\s+([-0-9.]+)} $text] {
        lappend checks [list $pin $limit $slew $slack]
    }
    if {![llength $checks]} {
        error "no slew check read at $corner"
    }
    return $checks
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $build/${stage}.clock w]
puts $report "clk port of $stage_input, mode [file rootname [file tail [lindex $::env(FLOW_SDC) 0]]],\
    parasitics $parasitics"
puts $report [format "%-6s %-44s %-14s %8s %8s %8s" corner pin cell slew limit margin]
foreach corner {slow fast} {
    puts $report [format "%-6s %-44s %-14s %8.4f" $corner "[get_full_name $port] (input slew)" port \
        [corner_slew $port $corner]]
    foreach net $nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [lindex [slew_checks $corner 1 -net $net] 0] - limit
            set slew [corner_slew $pin $corner]
            puts $report [format "%-6s %-44s %-14s %8.4f %8.3f %8.4f" $corner [get_full_name $pin] \
                [get_property [get_cells -of_objects $pin] ref_name] $slew $limit [expr {$limit - $slew}]]
        }
    }

    # The clock limit is the tightest, so the pins nearest their limit are
    # tree pins; the list says where a data pin comes first.
    foreach check [slew_checks $corner 8] {
        lassign $check name limit slew slack
        set pin [get_pins -quiet $name]
        set kind data
        set cell -
        if {[llength [get_ports -quiet $name]]} {
            set kind port
        } elseif {[llength $pin] == 1} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[llength [get_property $pin clocks]]} {
                set kind tree
            }
        }
        puts $report [format "%-6s %-44s %-14s %8.4f %8.3f %8.4f" $corner "worst $kind $name" \
            $cell $slew $limit $slack]
    }
}
close $report
puts [exec cat $build/${stage}.clock]
