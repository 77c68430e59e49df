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

source $::env(COMMON_POST_CTS_TCL)
