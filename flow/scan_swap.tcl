# ---------------------------------------------------------------------------
# scan_swap.tcl   Replace flip-flops by their scan equivalents
# ---------------------------------------------------------------------------

# The router has no scan command, so each flop is rebuilt under its own name
# on the scan master. Its scan input takes its own output until the chains
# are stitched after the first placement, which keeps the net local.

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $old_master]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $scan_exclude $name]} {
        incr kept
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block ${name}_q]
    }

    odb::dbInst_destroy $inst
    set new_master [$db findMaster [dict get $scan_swap $old_master]]
    set new [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $pins {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_enable
    [$new findITerm SCD] connect [dict get $pins Q]
    incr swapped
}
puts "scan: $swapped flip-flops swapped, $kept left on the test access port"
if {$swapped == 0} {
    error "no flip-flop was swapped"
}
