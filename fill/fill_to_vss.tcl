# ---------------------------------------------------------------------------
# fill_to_vss.tcl   A copy of the final database with every fill shape as VSS
# ---------------------------------------------------------------------------
# The sign-off's extraction leaves fill in the database out, so the metal
# fill lies in the GDS alone. For a bound on the fill's capacitance that an
# extraction does see, every box of the fill stage (fill/fill_shapes.py,
# the same boxes that fill/gds_fill.py puts into the GDS) becomes a box of a
# VSS special wire on its layer in a copy of the final database (a grounded
# shape couples more than a floating one). The copy is written, and
# extracted at the slow and fast corners as the final stage extracts, into
# build/fill/bound.*. Fails on an unreadable line, a layer that is not a
# routing layer, or a count that does not match.

source $::env(FLOW_DIR)/libraries.tcl
set build $::env(FLOW_BUILD)
read_def $::env(BOUND_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set vss [$block findNet VSS]
if {$vss eq "NULL"} { error "no VSS net" }
if {[llength [$block getFills]] != 0} { error "the start database holds fill" }
set boxes_before 0
foreach swire [$vss getSWires] {
    incr boxes_before [llength [$swire getWires]]
}

set swire [odb::dbSWire_create $vss ROUTED]
set handle [open $::env(BOUND_BOXES)]
set added 0
while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} {
        error "unreadable line in $::env(BOUND_BOXES): $line"
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "no routing layer $name"
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    incr added
}
close $handle
if {$added == 0} { error "no fill boxes in $::env(BOUND_BOXES)" }

set boxes_after 0
foreach swire [$vss getSWires] {
    incr boxes_after [llength [$swire getWires]]
}
if {$boxes_after - $boxes_before != $added} {
    error "VSS gained [expr {$boxes_after - $boxes_before}] boxes for $added fill boxes"
}
puts "fill_to_vss: $added fill boxes made VSS boxes"
write_def $build/bound.def

set spef_stem $build/bound
source $::env(FLOW_DIR)/extract.tcl
