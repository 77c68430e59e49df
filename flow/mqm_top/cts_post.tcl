# ---------------------------------------------------------------------
# cts_post.tcl
# Slice clock pins balanced, then the common steps
# ---------------------------------------------------------------------

# The tree reaches the slices of the east column about 50 ps after the
# others, and its own registers later still, so flat timing read 106 to
# 130 ps of skew across the hierarchy against 100. Each slice whose
# clock pin is more than 8 ps ahead of the latest slice's gets buffers
# in front of the pin, beside it in the spine, until it no longer is.
# One buffer adds about 70 ps here, so the early slices end up to 30 ps
# after the latest one and nearer the top's registers.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mqm_slice"} {
        lappend slices [$inst getName]
    }
}

set target 0
foreach slice $slices {
    set target [expr {max($target, [get_property [get_pins $slice/clk] arrival_max])}]
}

foreach slice $slices {
    set pin  [get_pins $slice/clk]
    set box  [[[$block findInst $slice] findITerm clk] getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set step [expr {[$box yMin] < $middle_y ? 2.0 : -2.0}]
    set added 0
    while {$added < 8} {
        set gap [expr {$target - [get_property $pin arrival_max]}]
        if {$gap <= 8.0} {
            break
        }
        incr added
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
            -location [list $x [expr {$y + $added * $step}]] \
            -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
        estimate_parasitics -placement
    }
    puts [format "cts_post: %s %d buffers, %.1f ps before the latest slice" $slice $added \
        [expr {$target - [get_property $pin arrival_max]}]]
}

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
