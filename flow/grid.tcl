# ---------------------------------------------------------------------------
# grid.tcl   Power grid for cells and macros
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

# The macros' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Cell grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(tm1_width) \
    -pitch $grid(tm1_pitch) -offset $grid(tm1_offset) -starts_with POWER \
    -spacing [expr {$grid(tm1_pitch) / 2 - $grid(tm1_width)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $grid(tm2_width) \
    -pitch $grid(tm2_pitch) -offset $grid(tm2_offset) -starts_with POWER \
    -spacing [expr {$grid(tm2_pitch) / 2 - $grid(tm2_width)}]
# The stacks from the rails up to TopMetal1 are two cuts wide. Full-width
# stacks took a fifth of the Metal2 and Metal4 tracks, which the channels need.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Each macro gets Metal5 straps on the places that the floorplan chose over
# its supply bars, joined down to the bars and up to TopMetal1.
set index 0
foreach {name straps} $macro_straps {
    set inst [$block findInst $name]
    set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set grid_name macro_$index

    # The grid takes instance names as patterns, so the escapes and brackets
    # of the flat names are escaped once more.
    set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
    define_pdn_grid -macro -name $grid_name -instances [list $pattern] -grid_over_boundary
    foreach strap $straps {
        lassign $strap net centre width
        add_pdn_stripe -grid $grid_name -layer Metal5 -width $width -nets $net \
            -offset [expr {$centre - $bottom - $width / 2}] -number_of_straps 1 \
            -pitch 1000
    }
    add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
    incr index
}

pdngen

# ---------------------------------------------------------------------------
# Supply taps
# ---------------------------------------------------------------------------

# Every tap that the sign-off feeds the grid at must lie on a TopMetal2 line
# of its own net.
foreach {net points} $supply_taps {
    set wires {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend wires [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach point $points {
        lassign $point x y
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        set found 0
        foreach wire $wires {
            lassign $wire x0 y0 x1 y1
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "grid: the $net tap at $point lies on no TopMetal2 line of $net"
        }
    }
}
