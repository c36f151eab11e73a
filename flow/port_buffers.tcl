# ---------------------------------------------------------------------------
# port_buffers.tcl   A buffer of its own behind every data input
# ---------------------------------------------------------------------------

# buffer_ports passes over some inputs (the asynchronous resets), and later
# repairs remove port buffers as redundant. Every input but the clocks gets
# a buffer here, and net and buffer are kept from repair in this stage.
set port_buffer sg13g2_buf_4
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        # Brackets of a bus bit would make an escaped name that the
        # parasitics of the sign-off cannot match to the netlist.
        set name input_[string map {[ _ ] _} [$bterm getName]]
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name $name -net_name $name
        set loads [$net getITerms]
    }
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
}
