# ---------------------------------------------------------------------------
# libraries.tcl   Read the kit's LEF and Liberty for both corners
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}
