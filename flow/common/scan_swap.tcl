# ---------------------------------------------------------------------
# scan_swap.tcl
# Swap every flip-flop for its scan twin
# ---------------------------------------------------------------------

# Synthesis maps registers to DFFHQNx1-3, and SDFHx1-3 is the same
# flip-flop with a scan mux in front (same QN, no reset). The pins
# differ, so each flop is rebuilt under its own name rather than
# swapped in place. SE goes to scan_en now, and SI is wired when the
# chains are stitched after the first global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    utl::error FLW 910 "no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|SDFL)} $master_name]} {
            utl::error FLW 911 "[$inst getName] ($master_name) has no scan twin"
        }
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name        [$inst getName]
    set location    [$inst getLocation]
    set status      [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    if {$status ne "NONE"} {
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 912 "$swapped flip-flops swapped for scan flip-flops"
