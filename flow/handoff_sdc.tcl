# ---------------------------------------------------------------------------
# handoff_sdc.tcl   Constraints of one mode as the timer applies them
# ---------------------------------------------------------------------------

set sdc_files [lmap file $::env(HANDOFF_SDC) {file normalize $file}]
set trace     [open $::env(HANDOFF_TRACE) w]

source $::env(FLOW_DIR)/handoff_load.tcl

# ---------------------------------------------------------------------------
# Recorder
# ---------------------------------------------------------------------------

# Records go out as JSON, one a line.
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_object {args} {
    set members [lmap {key value} $args {format {"%s": %s} $key $value}]
    return "\{[join $members {, }]\}"
}

proc json_array {items} {
    return "\[[join $items {, }]\]"
}

# Every constraint command that a constraint file calls itself is written
# down with its file, its line and its arguments as evaluated, objects by
# kind and name. Calls from helper procedures are left out.
set constraint_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_latency
    set_clock_uncertainty set_clock_transition set_clock_groups set_clock_sense
    set_sense set_case_analysis set_disable_timing set_timing_derate
    set_max_transition set_max_capacitance set_max_fanout set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path
    set_data_check set_ideal_network set_ideal_latency set_logic_zero
    set_logic_one set_dont_touch
}

proc object_word {word} {
    set kinds {}
    set names {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
            return ""
        }
        lappend kinds $kind
        switch -- $kind {
            Port - Pin - Instance - Net {
                lappend names [get_full_name $item]
            }
            Clock - LibertyCell {
                lappend names [get_name $item]
            }
            default {
                error "no name for a $kind in a constraint"
            }
        }
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] != 1} {
        error "objects of several kinds in one argument: $kinds"
    }
    return [json_object kind [json_string $kinds] \
        names [json_array [lmap name $names {json_string $name}]]]
}

proc record {command words} {
    set frame [info frame -2]
    if {[dict get $frame type] ne "source" || [dict get $frame file] ni $::sdc_files} {
        return
    }
    set items {}
    foreach word $words {
        set objects [expr {[llength $word] ? [object_word $word] : ""}]
        if {$objects ne ""} {
            lappend items $objects
        } else {
            lappend items [json_object text [json_string $word]]
        }
    }
    puts $::trace [json_object type [json_string call] \
        file [json_string [dict get $frame file]] line [dict get $frame line] \
        command [json_string $command] words [json_array $items]]
}

foreach command $constraint_commands {
    if {[info commands $command] eq ""} {
        continue
    }
    rename $command recorded_$command
    proc $command {args} [format {
        record %1$s $args
        uplevel 1 [list recorded_%1$s {*}$args]
    } $command]
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The files are sourced, not read with read_sdc, so that each call keeps its
# line. Port budgets then take the built trees' clock arrival.
set ::clock_tree_built 1
foreach file $sdc_files {
    source $file
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reference for the stand-alone file
# ---------------------------------------------------------------------------

check_setup -verbose > $::env(HANDOFF_REFERENCE).setup
report_checks -corner slow -path_delay min_max -group_path_count 1 -format end -digits 3 \
    > $::env(HANDOFF_REFERENCE).checks

# ---------------------------------------------------------------------------
# Design facts
# ---------------------------------------------------------------------------

foreach port [get_ports *] {
    puts $trace [json_object type [json_string port] name [json_string [get_full_name $port]] \
        direction [json_string [get_property $port direction]]]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set means {}
    foreach corner $corners {
        lappend means $corner [format %.4f [mean_clock_arrival $name $corner]]
    }
    puts $trace [json_object type [json_string clock] name [json_string $name] \
        mean [json_object {*}$means]]
}
puts $trace [json_object type [json_string end]]
close $trace
