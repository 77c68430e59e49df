# ---------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ---------------------------------------------------------------------

# The flops are ordered along a serpentine over 4 um vertical strips
# and cut into SCAN_CHAINS chains of equal length, so each chain keeps
# to one part of the core. SDFH has QN only, so every stage inverts
# the shifted data. A level whose chains start above port 0 names the
# first in SCAN_FIRST_CHAIN.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set chains $::env(SCAN_CHAINS)
set port_offset 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
    set port_offset $::env(SCAN_FIRST_CHAIN)
}
set strip  [expr {round(4.0 * $dbu)}]
set core_x [[$block getCoreArea] xMin]

# =====================================================================
# Order the flops
# =====================================================================

set keyed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box    [$inst getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - $core_x) / $strip}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
set flop_count [llength $ordered]
if {$flop_count < $chains} {
    utl::error FLW 920 "only $flop_count scan flops for $chains chains"
}

# =====================================================================
# Wire the chains
# =====================================================================

# Removes a constant driver left with no load, such as the tie cell
# that held a scan output low in the RTL.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        set upstream {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        foreach next $upstream {
            drop_unloaded $next
        }
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $chains}]

    set port [expr {$port_offset + $chain}]
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 921 "no scan_in\[$port\] or scan_out\[$port\] port"
    }
    set shift_net [$scan_in getNet]
    if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $shift_net
    }

    for {set index $first} {$index < $last} {incr index} {
        set inst [lindex $ordered $index 3]
        [$inst findITerm SI] connect $shift_net
        set shift_net [output_net $inst]
        puts $listing "$port [$inst getName]"
    }

    set held [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $shift_net
    if {$held ne "NULL"} {
        drop_unloaded $held
    }

    utl::info FLW 922 "scan chain $port: [expr {$last - $first}] flops"
    set first $last
}
close $listing
