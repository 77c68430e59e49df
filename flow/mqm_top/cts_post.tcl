# ---------------------------------------------------------------------
# cts_post.tcl
# Port buffers after the tree, then the common steps
# ---------------------------------------------------------------------

# The slices' registers are aligned with the top's on the routed layout
# (route_clock.tcl): at this stage the estimated wires put the slices'
# clock pins about 100 ps later than extraction does, and the top's
# registers about 55 ps later.

# =====================================================================
# A buffer at every port
# =====================================================================

# The placer's repair passes took the buffers off five AXI inputs,
# leaving their pins on logic, which sign-off does not accept at a port
# that switches. A port whose net meets anything but one buffer or one
# tie cell gets a buffer of the kind that the flow put on the others,
# beside its pin. Done here, after the tree, it leaves placement and the
# tree as they were, and the repair below legalizes it.
set block   [ord::get_db_block]
set buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    set first [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [regexp {^(BUF|TIE)} [$first getName]]} {
        continue
    }
    set name   [$bterm getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL] "port_buffer_$buffers"]
    set inner  [odb::dbNet_create $block "port_buffer_net_$buffers"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set core   [$block getCoreArea]
    set master [$buffer getMaster]
    set pin    [$bterm getBBox]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts_post: buffer [$buffer getName] put on port $name"
    incr buffers
}
global_connect

source $::env(COMMON_POST_CTS_TCL)
