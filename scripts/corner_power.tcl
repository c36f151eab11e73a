# ---------------------------------------------------------------------------
# corner_power.tcl   Workload power of the final layout, one corner
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set report [open $::env(POWER_REPORT) w]

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------

set corner $::env(POWER_CORNER)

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

# The timer keeps no workload rate on a pin that a clocked arc drives, so the
# macros' read data would toggle at its own guess. Each macro view is read
# from a copy whose clocked arcs are combinational.
set views {}
foreach file $libraries {
    if {[string match RM_IHPSG13_* [file tail $file]]} {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set arcs [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text \
            {timing_type : combinational} text]
        if {!$arcs} {
            error "no clocked arc in $file"
        }
        set file [file join $::env(POWER_WORK) [file tail $file]]
        set handle [open $file w]
        puts -nonewline $handle $text
        close $handle
    }
    lappend views $file
}

foreach lef $lef_files {
    read_lef $lef
}
foreach file $views {
    read_liberty $file
    puts $report "liberty $file"
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Only the ports' drivers and loads are taken from the constraints. Clocks
# stay undefined, so that every toggle rate comes from the workload, stopped
# and slowed clocks included.
source $::env(POWER_PORTS)

# ---------------------------------------------------------------------------
# Workload activity
# ---------------------------------------------------------------------------

# The sign-off writes its activity as calls of the timer's inner commands,
# with toggle rates per second. The router offers only the public command,
# whose density counts per time unit (ns here).
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Pins that took no activity from the workload
set pins 0
set unset 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] in {power ground} || ![llength [get_nets -quiet -of_objects $pin]]} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unset
        }
    }
}
puts $report "pins $pins unset $unset"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

with_output_to_variable text {
    report_power -digits 6
}
foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 5 && [lindex $words 0] in {Sequential Combinational Clock Macro Pad Total}} {
        puts $report "group [lrange $words 0 4]"
    }
}

puts $report "end"
close $report
