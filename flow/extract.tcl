# ---------------------------------------------------------------------------
# extract.tcl   Routed-wire parasitics at the slow and fast corners
# ---------------------------------------------------------------------------

# The platform's wire estimates set every cut to a few milliohms. Extraction
# takes the technology LEF's resistances back, in ohms per cut.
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
write_spef $spef_stem.spef

# The slow corner reads 12% more wire capacitance and the fast corner 12%
# less, the spread of the kit's extraction corners as the sign-off takes it.
# Each corner gets a copy with its own capacitance unit.
set capacitance_scale {
    slow  1.12
    fast  0.88
}
set handle [open $spef_stem.spef]
set nominal [read $handle]
close $handle
dict for {corner scale} $capacitance_scale {
    set at [string first "*C_UNIT 1 PF" $nominal]
    if {$at < 0} {
        error "$spef_stem.spef has no capacitance unit of 1 PF"
    }
    set handle [open ${spef_stem}_$corner.spef w]
    puts -nonewline $handle [string replace $nominal $at [expr {$at + 11}] "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner ${spef_stem}_$corner.spef
}
unset nominal
