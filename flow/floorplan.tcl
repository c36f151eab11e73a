# ---------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins, scan cells and power grid
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
set build $::env(FLOW_BUILD)

read_verilog $::env(NETLIST)
link_design $top
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Design summary for the floorplan script
# ---------------------------------------------------------------------------

set summary [open $build/design_summary.txt w]
set cell_area 0.0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $summary [format "macro %s %s %.3f %.3f" [$inst getName] [$master getName] \
            [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
        dict set masters [$master getName] $master
    } else {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts $summary [format "area %.3f" $cell_area]
foreach bterm [$block getBTerms] {
    puts $summary "port [$bterm getName] [$bterm getIoType]"
}

# Supply bars of each macro master, unrotated
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                puts $summary [format "bar %s %s %.3f %.3f %.3f %.3f" $name [$mterm getName] \
                    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
}
close $summary

exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py \
    --summary   $build/design_summary.txt \
    --settings  $::env(FLOW_DIR)/floorplan.toml \
    --interface $::env(INTERFACE_DOC) \
    --tcl       $build/floorplan_data.tcl \
    --plan      $build/floorplan_plan.json \
    --sources   $build/power_sources.json >@ stdout

# ---------------------------------------------------------------------------
# Outline, macros and keep-outs
# ---------------------------------------------------------------------------

source $build/floorplan_data.tcl
initialize_floorplan -site $site -die_area $die_area -core_area $core_area

foreach {name x y orient} $macro_plan {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

foreach {box density} $keep_outs {
    create_blockage -region $box -max_density $density
}

# Rows under the macros are removed, so the rails stop at the macro edges.
cut_rows

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# The cells' pins sit on 0.48 um columns and 0.42 um rows on every layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.64 -y_pitch 2.28 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

foreach {name layer x y} $pin_plan {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.48 0.48} \
        -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Scan cells
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/grid.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

write_def $build/1_floorplan.def
