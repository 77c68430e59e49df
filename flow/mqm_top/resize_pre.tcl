# ---------------------------------------------------------------------
# resize_pre.tcl
# Slice latency and port buffers before repair
# ---------------------------------------------------------------------

source [file join [file dirname [info script]] slice_latency.tcl]

# =====================================================================
# Port buffers beside their pins
# =====================================================================

# Global placement pulls a port's buffer towards its logic, so the AXI
# inputs on the north edge reached their buffers in the spine over
# 183 um of wire driven from outside, which broke the slew limit. Each
# buffer more than 20 um from its pin is put beside the pin, and repair
# then buffers the long wire behind it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set limit [expr {20 * $dbu}]
set moved 0

# The north strip's blockage (slices.tcl) comes off, so that the north
# ports' buffers can stand there. Placement is done by now, and the
# legalizer moves cells only to the nearest free site.
set strips 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [$core yMax] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        odb::dbBlockage_destroy $blockage
        incr strips
    }
}
if {$::env(NORTH_STRIP) > 0 && $strips != 1} {
    error "resize_pre: found $strips north strip blockages, expected 1"
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set buffer [[lindex $iterms 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
        continue
    }

    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]

    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) <= $limit} {
        continue
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "resize_pre: $moved port buffers put beside their pins"
