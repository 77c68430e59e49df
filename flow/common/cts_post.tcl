# ---------------------------------------------------------------------
# cts_post.tcl
# Memory clocks, port budgets and repair after the tree
# ---------------------------------------------------------------------

set block [ord::get_db_block]

# =====================================================================
# Memory clocks onto the register tree
# =====================================================================

# Each memory gets a buffer of its own beside its clock pins, fed two
# levels above the leaf of its nearest register. Hung on that leaf net
# itself, the pins and their long wire slowed the leaf by up to 100 ps,
# which put the memories and the leaf's registers late and raised the
# block view's clock tree path by as much. Fed one level above, the
# memories still came 30 to 50 ps after the registers, because their
# clock pins load the buffer more than a leaf's registers do.
set dbu [$block getDefUnits]
set memory_buffers {}
set memory_pins {}
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name registers
    dict lappend memory_pins $inst_name [list $pin_name $registers]
}

dict for {inst_name pins} $memory_pins {
    set memory [$block findInst $inst_name]
    set iterms {}
    set x 0
    set y 0
    foreach pin $pins {
        set iterm [$memory findITerm [lindex $pin 0]]
        lappend iterms $iterm
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set nearest ""
    set best 0
    foreach name [lindex $pins 0 1] {
        lassign [[$block findInst $name] getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $name
            set best $distance
        }
    }
    set leaf [[[$block findInst $nearest] findITerm CLK] getNet]
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set feed_pin [$leaf_driver findITerm A]
    set feed [expr {$feed_pin eq "NULL" ? $leaf : [$feed_pin getNet]}]
    set feed_driver [[$feed getFirstOutput] getInst]
    if {[$feed_driver findITerm A] ne "NULL"} {
        set feed [[$feed_driver findITerm A] getNet]
    }

    set index [llength $memory_buffers]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }

    # Left of the pins, clear of the halo; legalization finds the row
    set width [[$leaf_driver getMaster] getWidth]
    $buffer setLocation [expr {$x - 3 * $dbu - $width}] $y
    $buffer setPlacementStatus PLACED
    lappend memory_buffers $buffer
    puts [format "cts_post: %s on %s, fed from %s" $inst_name [$buffer getName] [$feed getName]]
}
global_connect
detailed_placement

# =====================================================================
# Constraints on the built tree
# =====================================================================

# Port budgets count from the registers' mean clock arrival, which the
# constraints take once the tree is marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# =====================================================================
# Repair
# =====================================================================

estimate_parasitics -placement

# Hold repair ends at the margin, which the routed layout gets back
# on extracted wires
if {[info exists ::env(CTS_HOLD_REPAIR_TCL)]} {
    source $::env(CTS_HOLD_REPAIR_TCL)
}

# Endpoints under the hold margin by class, ahead of repair
if {[info exists ::env(CTS_HOLD_CLASSES_TCL)]} {
    source $::env(CTS_HOLD_CLASSES_TCL)
    report_hold_classes $::env(HOLD_SLACK_MARGIN)
}

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
