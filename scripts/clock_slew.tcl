# ---------------------------------------------------------------------------
# clock_slew.tcl   Clock tree pin slews, one corner and mode
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set corner $::env(SLEW_CORNER)
set report [open $::env(SLEW_REPORT) w]

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------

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

foreach lef $lef_files {
    read_lef $lef
}
foreach file $libraries {
    read_liberty $file
    puts $report "liberty $file"
}
read_def $::env(SLEW_DEF)

# Masters with signal pins and no timing view would leave their pins off the
# trees without a word.
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {$signal && ![llength [get_lib_cells -quiet */[$master getName]]]} {
        lappend unlinked [$master getName]
    }
}
foreach master [lsort -unique $unlinked] {
    puts $report "unlinked $master"
}

read_spef $::env(SLEW_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Each slew limit is written down as the constraints set it, clocks by name.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set kind both
    set edge both
    set values {}
    foreach word $args {
        switch -- $word {
            -clock_path { set kind clock }
            -data_path  { set kind data }
            -rise       { set edge rise }
            -fall       { set edge fall }
            default     { lappend values $word }
        }
    }
    lassign $values limit objects
    foreach object $objects {
        if {$object in [all_clocks]} {
            puts $::report "limit $limit $kind $edge clock [get_property $object name]"
        } elseif {$object eq [current_design]} {
            puts $::report "limit $limit $kind $edge design $object"
        } else {
            puts $::report "limit $limit $kind $edge other [get_full_name $object]"
        }
    }
    sdc_set_max_transition {*}$args
}

foreach sdc $::env(SLEW_SDC) {
    read_sdc $sdc
}

# The constraints leave the clocks ideal, and an ideal clock gives every tree
# pin its ideal transition instead of the tree's own.
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    puts $report "clock [get_property $clock name] [get_property $clock period]"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
        dict set unannotated $driver 1
    }
}

# ---------------------------------------------------------------------------
# Tree pins
# ---------------------------------------------------------------------------

# Every port and pin that a clock reaches, up to the register, latch and
# macro clock pins, with the worse of its rising and falling slew
proc clock_names {object} {
    lmap clock [get_property $object clocks] {get_property $clock name}
}

foreach port [get_ports *] {
    set clocks [clock_names $port]
    if {![llength $clocks]} {
        continue
    }
    set name [get_full_name $port]
    puts $report [format "pin %s port %s %s %.4f %s" $name $name \
        [get_property $port direction] [get_property $port slew_max] [join $clocks ,]]
    if {[dict exists $unannotated $name]} {
        puts $report "unannotated $name"
    }
}

set drivers 0
foreach pin [get_pins -hierarchical *] {
    set clocks [clock_names $pin]
    if {![llength $clocks]} {
        continue
    }
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    puts $report [format "pin %s %s %s %s %.4f %s" $name \
        [get_property [get_cells -of_objects $pin] ref_name] \
        [get_property $pin lib_pin_name] $direction [get_property $pin slew_max] \
        [join $clocks ,]]
    if {$direction eq "output"} {
        incr drivers
        if {[dict exists $unannotated $name]} {
            puts $report "unannotated $name"
        }
    }
}

puts $report "drivers $drivers unannotated [dict size $unannotated]"
puts $report "end"
close $report
