# ---------------------------------------------------------------------------
# port_budgets.tcl   Port delays and loads of one mode, as read
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
foreach file $liberty(slow) {
    read_liberty $file
}
read_def $::env(BUDGET_DEF)

# The clocks stay ideal, so the budgets come out against each clock itself
# and not against a reference register.
foreach sdc $::env(BUDGET_SDC) {
    read_sdc $sdc
}

set_cmd_units -time ns -capacitance pF
write_sdc -digits 4 $::env(BUDGET_REPORT)
