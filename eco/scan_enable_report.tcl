# ---------------------------------------------------------------------------
# scan_enable_report.tcl   Arrival, slew and slack at the scan enable pins
# ---------------------------------------------------------------------------

# One corner a session, so that the figures are that corner's alone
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

# Port budgets count from the mean clock arrival, once the tree is built.
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == SCE"]
if {![llength $enable_pins]} {
    error "scan enable report: no scan enable pins"
}

set arrival_min 1e9
set arrival_max -1e9
set slew_max 0
set setup_min 1e9
set hold_min 1e9
set latest ""
foreach pin $enable_pins {
    foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        set slew [get_property $pin slew_max_$edge]
        if {$late > $arrival_max} {
            set arrival_max $late
            set latest [get_full_name $pin]
        }
        set arrival_min [expr {min($arrival_min, $early)}]
        set slew_max [expr {max($slew_max, $slew)}]
    }
    set setup_min [expr {min($setup_min, [get_property $pin slack_max])}]
    set hold_min [expr {min($hold_min, [get_property $pin slack_min])}]
}

# The port's own budget comes first in every arrival: the tree's delay is
# the arrival less the input delay.
set port [get_ports scan_en]
set budget_max [get_property $port arrival_max_rise]
set budget_min [get_property $port arrival_min_rise]

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-6s %6s %10s %10s %10s %10s %10s %10s %10s" corner pins port_late \
    tree_late tree_early slew_max setup_wns hold_wns arrival]
puts $report [format "%-6s %6d %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $corner \
    [llength $enable_pins] $budget_max [expr {$arrival_max - $budget_max}] \
    [expr {$arrival_min - $budget_min}] $slew_max $setup_min $hold_min $arrival_max]
puts $report "latest: $latest"
close $report
