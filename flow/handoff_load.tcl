# ---------------------------------------------------------------------------
# handoff_load.tcl   Final layout with its parasitics, by corner
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

set build   $::env(FLOW_BUILD)
set corners $::env(HANDOFF_CORNERS)

# The flow times the slow and fast corners only. The typical views stand
# beside the slow ones under the kit's typical name.
set liberty(typical) {}
foreach file $liberty(slow) {
    set typical [string map {_slow_1p08V_125C. _typ_1p20V_25C.} $file]
    if {$typical eq $file || ![file exists $typical]} {
        error "no typical view beside $file"
    }
    lappend liberty(typical) $typical
}

set spef_file(slow)    $build/final_slow.spef
set spef_file(typical) $build/final.spef
set spef_file(fast)    $build/final_fast.spef

foreach lef $lef_files {
    read_lef $lef
}

# One corner is read without corner names, so that every command of the
# timer sees exactly the views of that corner.
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file $liberty($corner) {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file $liberty($corners) {
        read_liberty $file
    }
}

read_def $build/final.def

if {[llength $corners] > 1} {
    foreach corner $corners {
        read_spef -corner $corner $spef_file($corner)
    }
} else {
    read_spef $spef_file($corners)
}
