# ---------------------------------------------------------------------------
# final.tcl   Final layout, netlist and their checks
# ---------------------------------------------------------------------------

set stage_input 11_eco_shift.def
source $::env(FLOW_DIR)/load.tcl

unset_clock_latency [get_pins -of_objects $macros -filter "direction == input && is_clock"]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every cell added since the grid was built must sit on both supplies.
set floating {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins without a net, first [lrange $floating 0 9]"
}

check_placement
check_antennas -report_file $build/final.antenna
drt::check_drc -output_file $build/final.drc

# ---------------------------------------------------------------------------
# Layout and netlist
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is saved first.
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build/final.v

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

set spef_stem $build/final
source $::env(FLOW_DIR)/extract.tcl

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set report_stage final
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/tree_report.tcl
report_wire_length -summary -detailed_route > $build/final.wire
