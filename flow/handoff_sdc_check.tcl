# ---------------------------------------------------------------------------
# handoff_sdc_check.tcl   Stand-alone constraints read alone by the timer
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/handoff_load.tcl

puts "handoff: read_sdc begins"
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read_sdc ends"

check_setup -verbose > $::env(HANDOFF_CHECK).setup
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3 \
    > $::env(HANDOFF_CHECK).checks
