# ---------------------------------------------------------------------------
# report.tcl   Timing, area and macro path reports of a stage
# ---------------------------------------------------------------------------

set report $build/${report_stage}

# Slack at both corners
report_worst_slack -max -digits 3 > $report.summary
report_worst_slack -min -digits 3 >> $report.summary
report_tns -digits 3 >> $report.summary
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end \
            >> $report.summary
    }
}
report_design_area >> $report.summary

# Worst paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -format end > $report.setup_ends
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report.setup_paths

# Macro read paths and write hold at both corners
set read_pins  [get_pins -of_objects $macros -filter "direction == output"]
set write_pins [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through $read_pins -digits 3 \
        > $report.read_$corner
    report_checks -path_delay min -corner $corner -to $write_pins -digits 3 \
        > $report.write_hold_$corner
}
